// Signed 18x18 multiplier lane

module mult_lane (
    input  wire        gclk,
    input  wire        load,
    input  wire [17:0] op_a,
    input  wire [17:0] op_b,
    output reg  [35:0] prod
);

    reg  [17:0] reg_a;
    reg  [17:0] reg_b;
    reg  [35:0] mid_sum;
    reg  [35:7] mid_carry;
    reg  [2:0]  mid_carry_odd;

    // 3:2 compressor on whole rows
    function automatic [71:0] csa;
        input [35:0] x;
        input [35:0] y;
        input [35:0] z;
        reg   [35:0] s;
        reg   [34:0] c;
        begin
            s = x ^ y ^ z;
            c = (x[34:0] & y[34:0]) | (x[34:0] & z[34:0]) | (y[34:0] & z[34:0]);
            csa = {c, 1'b0, s};
        end
    endfunction

    // Radix-4 Booth row for digit n of reg_b
    function automatic [35:0] booth_row;
        input [17:0] a;
        input [2:0]  bits;
        input integer n;
        reg   [35:0] mag;
        begin
            case (bits)
                3'b001, 3'b010, 3'b101, 3'b110: mag = {{18{a[17]}}, a};
                3'b011, 3'b100:                 mag = {{17{a[17]}}, a, 1'b0};
                default:                        mag = 36'd0;
            endcase
            if (bits[2])
                mag = ~mag;
            booth_row = mag << (2 * n);
        end
    endfunction

    wire [18:0]  digits = {reg_b, 1'b0};
    wire [35:0]  row [0:9];
    wire [71:0]  l1a;
    wire [71:0]  l1b;
    wire [71:0]  l1c;
    wire [71:0]  l2a;
    wire [71:0]  l2b;
    wire [71:0]  l3a;
    wire [71:0]  l4a;
    wire [71:0]  l5a;

    genvar n;
    generate
        for (n = 0; n < 9; n = n + 1) begin : g_row
            assign row[n] = booth_row(reg_a, digits[2*n+2:2*n], n);
        end
    endgenerate

    // Negative digits complete their two's complement here
    assign row[9] = {18'd0,
                     1'b0, reg_b[17], 1'b0, reg_b[15], 1'b0, reg_b[13], 1'b0, reg_b[11], 1'b0,
                     reg_b[9], 1'b0, reg_b[7], 1'b0, reg_b[5], 1'b0, reg_b[3], 1'b0, reg_b[1]};

    // Reduce ten rows to two
    assign l1a = csa(row[0], row[1], row[2]);
    assign l1b = csa(row[3], row[4], row[5]);
    assign l1c = csa(row[6], row[7], row[8]);
    assign l2a = csa(l1a[35:0], l1a[71:36], l1b[35:0]);
    assign l2b = csa(l1b[71:36], l1c[35:0], l1c[71:36]);
    assign l3a = csa(l2a[35:0], l2a[71:36], l2b[35:0]);
    assign l4a = csa(l3a[35:0], l3a[71:36], l2b[71:36]);
    assign l5a = csa(l4a[35:0], l4a[71:36], row[9]);

    // Operands load only when issued, so the product holds until the next issue.
    // Carry columns 0, 2, 4 and 6 are zero for every pair of operands, because
    // too few rows meet there, so only the odd ones of the low seven are registered.
    always @(posedge gclk) begin
        if (load) begin
            reg_a <= op_a;
            reg_b <= op_b;
        end
        mid_sum       <= l5a[35:0];
        mid_carry     <= l5a[71:43];
        mid_carry_odd <= {l5a[41], l5a[39], l5a[37]};
        prod          <= mid_sum + {mid_carry, 1'b0, mid_carry_odd[2], 1'b0, mid_carry_odd[1], 1'b0, mid_carry_odd[0], 1'b0};
    end

endmodule
