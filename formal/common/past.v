// Values of the previous solver step

// Read with read_verilog -formal, which knows $global_clock; the miters
// themselves are read with read_slang.
module formal_past (
    input  wire [255:0] now,
    output reg  [255:0] was,
    output reg          first
);

    initial first = 1'b1;

    always @($global_clock) begin
        was <= now;
        first <= 1'b0;
    end

endmodule
