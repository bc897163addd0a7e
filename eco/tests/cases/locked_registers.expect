MISMATCH at clk cycle 3314: AHB read at 0x040: OKAY, expected ERROR
BENCH FAIL
