// Miter of the register port against a mutant of ahb_bridge

`include "defines.svh"

module miter (
    input wire        hclk,
    input wire        ahb_resetn,
    input wire        ahb_sel,
    input wire [11:0] ahb_addr,
    input wire [1:0]  ahb_trans,
    input wire        ahb_write,
    input wire [2:0]  ahb_size,
    input wire        ahb_ready,
    input wire [31:0] ahb_wdata,
    input wire        clk,
    input wire        rst_n,
    input wire        core_ready,
    input wire [31:0] access_rdata,
    input wire        access_error,
    input wire [3:0]  clk_left,
    input wire [4:0]  hclk_left
);

    // Core reset as the slice releases it
    wire core_rst_n;

    reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    wire [79:0] out_original;
    wire [79:0] out_mutant;

    register_port original (
        .hclk         (hclk),
        .ahb_resetn   (ahb_resetn),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_ready    (ahb_ready),
        .ahb_wdata    (ahb_wdata),
        .clk          (clk),
        .rst_n        (core_rst_n),
        .core_ready   (core_ready),
        .access_rdata (access_rdata),
        .access_error (access_error),
        .port_out     (out_original)
    );

    register_port_mutant mutant (
        .hclk         (hclk),
        .ahb_resetn   (ahb_resetn),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_ready    (ahb_ready),
        .ahb_wdata    (ahb_wdata),
        .clk          (clk),
        .rst_n        (core_rst_n),
        .core_ready   (core_ready),
        .access_rdata (access_rdata),
        .access_error (access_error),
        .port_out     (out_mutant)
    );

`include "state_match.svh"

    // Solver steps and the clock edges in them. Time runs in units of 80 ns / 176,
    // so clk toggles every 8 units and hclk every 22 units (137.5 MHz and 50 MHz),
    // at a phase that is free. Each step moves on to the next edge.
    wire         first;
    wire [255:0] was;
    reg  [7:0]   reset_units;

    formal_past u_past (
        .now   ({149'd0, reset_units, hclk_left, clk_left, rst_n, ahb_resetn,
                 core_ready, access_rdata, access_error,
                 ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_ready, ahb_wdata,
                 clk, hclk}),
        .was   (was),
        .first (first)
    );

    wire        hclk_was = was[0];
    wire        clk_was = was[1];
    wire [51:0] ahb_was = was[53:2];
    wire [33:0] core_was = was[87:54];
    wire        ahb_resetn_was = was[88];
    wire        rst_n_was = was[89];
    wire [3:0]  clk_left_was = was[93:90];
    wire [4:0]  hclk_left_was = was[98:94];
    wire [7:0]  reset_units_was = was[106:99];

    // Units left to the next toggle of each clock
    wire [4:0] advance = ({1'b0, clk_left_was} < hclk_left_was) ? {1'b0, clk_left_was} : hclk_left_was;
    wire       clk_toggles = {1'b0, clk_left_was} == advance;
    wire       hclk_toggles = hclk_left_was == advance;

    // Length of the present core reset pulse, in the same units
    always @* begin
        if (first || rst_n)
            reset_units = 8'd0;
        else if (!rst_n_was)
            reset_units = (reset_units_was > 8'd200) ? reset_units_was : reset_units_was + {3'd0, advance};
        else
            reset_units = 8'd0;
    end

    wire clk_rose = !first && clk && !clk_was;
    wire hclk_rose = !first && hclk && !hclk_was;

`ifdef CORE_SWEEP
    // Core clock edges since the reset synchronizer released the core, up
    // to CORE_SWEEP
    reg  [8:0]   sweep_edges;
    wire [255:0] sweep_was;
    wire         sweep_first;

    formal_past u_past_sweep (
        .now   ({246'd0, core_rst_n, sweep_edges}),
        .was   (sweep_was),
        .first (sweep_first)
    );

    wire [8:0] sweep_edges_was = sweep_was[8:0];
    wire       core_rst_n_was = sweep_was[9];

    always @* begin
        if (first || !core_rst_n)
            sweep_edges = 9'd0;
        else if (clk_rose)
            sweep_edges = !core_rst_n_was ? 9'd0 : (sweep_edges_was == `CORE_SWEEP) ? `CORE_SWEEP : sweep_edges_was + 9'd1;
        else
            sweep_edges = sweep_edges_was;
    end
`endif

    always @* begin
        if (first) begin
            // Both resets asserted at power-up, with equal registers
            assume (!rst_n && !ahb_resetn);
            assume (state_equal);
            assume (!clk && !hclk);
            assume (clk_left >= 4'd1 && clk_left <= 4'd8 && hclk_left >= 5'd1 && hclk_left <= 5'd22);
        end else begin
            // One edge after another at the specified clock ratio
            assume (clk == (clk_toggles ? !clk_was : clk_was));
            assume (hclk == (hclk_toggles ? !hclk_was : hclk_was));
            assume (clk_left == (clk_toggles ? 4'd8 : clk_left_was - advance[3:0]));
            assume (hclk_left == (hclk_toggles ? 5'd22 : hclk_left_was - advance));

`ifdef LONG_CORE_RESET
            // A core reset lasts two hclk periods at least
            if (rst_n && !rst_n_was)
                assume (reset_units_was >= 8'd88);
`endif

            // AHB inputs and the fabric reset release follow hclk, the register file follows clk
            if (!hclk_rose)
                assume ({ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_ready, ahb_wdata} == ahb_was);
            if (!hclk_rose && !ahb_resetn_was)
                assume (!ahb_resetn);
            if (!clk_rose)
                assume ({core_ready, access_rdata, access_error} == core_was);

            // The register file refuses every access from a core reset until its sweep ends
            if (!core_rst_n || !original.u_bridge.core_alive)
                assume (!core_ready);
`ifdef CORE_SWEEP
            if (sweep_edges != `CORE_SWEEP)
                assume (!core_ready);
`endif

            // The AHB outputs in every cycle, and every access that the register file performs
            assert (out_original[33:0] == out_mutant[33:0]);
            if (core_ready)
                assert (out_original[34] == out_mutant[34]);
            if (core_ready && out_original[34])
                assert (out_original[77:35] == out_mutant[77:35]);
`ifndef OUTPUTS_ONLY
            assert (state_equal);
`endif
        end
    end

`ifdef CORE_SWEEP
    // The handshake registers that proof.conf leaves out of the state match
    wire handshake_equal = original.u_bridge.request == mutant.u_bridge.request
        && original.u_bridge.u_request_sync.stage1 == mutant.u_bridge.u_request_sync.stage1
        && original.u_bridge.u_request_sync.q == mutant.u_bridge.u_request_sync.q
        && original.u_bridge.acknowledge == mutant.u_bridge.acknowledge
        && original.u_bridge.u_acknowledge_sync.stage1 == mutant.u_bridge.u_acknowledge_sync.stage1
        && original.u_bridge.u_acknowledge_sync.q == mutant.u_bridge.u_acknowledge_sync.q
        && original.u_bridge.armed == mutant.u_bridge.armed;

    wire [1:0] slave_state = original.u_slave.state;
    wire       ready_synced = original.u_bridge.u_ready_sync.stage1 || original.u_bridge.u_ready_sync.q;
    wire       alive_synced = original.u_bridge.u_alive_sync.stage1 && original.u_bridge.u_alive_sync.q;
    wire       alive_any = original.u_bridge.u_alive_sync.stage1 || original.u_bridge.u_alive_sync.q;

    always @* begin
        if (first) begin
            assume (handshake_equal);
        end else begin
            // Core side of the bridge through a reset and the sweep
            if (core_rst_n && sweep_edges >= 9'd2)
                assert (original.u_bridge.core_alive);
            if (core_rst_n && sweep_edges != `CORE_SWEEP)
                assert (!original.u_bridge.core_ready_flag && !ready_synced);
            if (!rst_n && reset_units >= 8'd88)
                assert (!ready_synced && !alive_any);
            if (rst_n && !core_rst_n)
                assert (!ready_synced && !alive_any);
            if (core_rst_n && sweep_edges >= 9'd8)
                assert (alive_synced);

            // A request outlives its transfer only just after a core reset
            if (handshake_equal && original.u_bridge.request && slave_state != 2'd1
                    && !original.u_bridge.acknowledge_sync)
                assert (!core_rst_n || sweep_edges < 9'd16);

            // Where the units differ, no transfer waits and the mutant's late
            // handshake runs out within the sweep
            if (!handshake_equal) begin
                assert (!original.u_bridge.request);
                assert (slave_state != 2'd1);
                assert (!core_rst_n || sweep_edges < 9'd64);
                if (core_rst_n && sweep_edges >= 9'd24)
                    assert (!mutant.u_bridge.request || mutant.u_bridge.acknowledge);
                if (core_rst_n && sweep_edges >= 9'd40)
                    assert (!mutant.u_bridge.request);
                if (core_rst_n && sweep_edges >= 9'd48)
                    assert (!mutant.u_bridge.u_request_sync.stage1 && !mutant.u_bridge.u_request_sync.q
                            && !original.u_bridge.u_request_sync.stage1 && !original.u_bridge.u_request_sync.q);
                if (core_rst_n && sweep_edges >= 9'd56)
                    assert (!mutant.u_bridge.acknowledge && !original.u_bridge.acknowledge
                            && mutant.u_bridge.armed && original.u_bridge.armed);
            end
        end
    end
`endif

endmodule
