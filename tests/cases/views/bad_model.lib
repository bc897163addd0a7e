library (rfi_slice_bad) {
  cell (rfi_slice_bad) {
    pin ("beam_valid") {
      direction : input;
      capacitance : 0.0043;
    }
  }
}
