# Metal-only ECO of release 1.5

set eco2_prefix eco2_

# Functions in the order they take groups, with the spare kinds each needs
# and the pins that the ECO joins
set eco2_functions {
    register {flop mux2}
    read     {aoi21 inv}
    freeze   {nor2 inv}
}
set eco2_pins {
    flop  {D RESET_B}
    mux2  {S A0 A1 X}
    aoi21 {A1 A2 B1 Y}
    nor2  {A B Y}
    inv   {A Y}
}

# A joined pin needs a via to Metal2 whose pad keeps the Metal2 spacing
# from every held wire
set eco2_metal2_spacing 0.21

# Route the changed nets below Metal5, which keeps the reserved tracks,
# the clock trunks and the beamlet bus, so that Via4 and every layer
# above keep the masks of the base layout
set eco2_signal_layers Metal1-Metal4
set eco2_held_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

