// Four-state reset check of oamaru_tdi in Icarus
`timescale 1ns/1ps

module xprop_tb;

// The control outputs (iq_ready, est_valid, apb_ready, apb_slverr) are judged
// in the middle of every cycle of their clock from the first rising edge of
// the run: held low while their own reset is asserted (iq_ready, est_valid,
// apb_ready) and known in every cycle after each release. The data outputs
// are judged whenever their valid is high, and scan_out from SCAN_SETTLE core
// cycles after the first core release. Each reset is asserted a second time
// in the middle of the traffic, away from its clock's edges.
parameter RUN_CYCLES = 8000;
parameter SCAN_SETTLE = 50;
parameter CORE_RESET_AT = 2600;
parameter CORE_RESET_CYCLES = 12;
parameter APB_RESET_AT = 5200;
parameter APB_RESET_CYCLES = 6;

localparam real CLK_NS = 8.333;
localparam real PCLK_NS = 20.0;
localparam real PCLK_PHASE_NS = 3.7;

// Clocks

reg clk = 1'b0;
reg pclk = 1'b0;

always #(CLK_NS / 2.0) clk = ~clk;

initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
end

// Device under test

reg rst_n = 1'b0;
reg presetn = 1'b0;
reg iq_valid = 1'b0;
reg [127:0] iq_data = 128'd0;
reg [1:0] iq_group = 2'd0;
reg [1:0] iq_tx = 2'd0;
reg [6:0] iq_gate = 7'd0;
reg est_ready = 1'b0;
reg apb_sel = 1'b0;
reg apb_enable = 1'b0;
reg apb_write = 1'b0;
reg [11:0] apb_addr = 12'd0;
reg [31:0] apb_wdata = 32'd0;
reg scan_en = 1'b0;
reg test_mode = 1'b0;
reg [7:0] scan_in = 8'd0;

wire iq_ready;
wire est_valid;
wire [63:0] est_data;
wire [1:0] est_group;
wire [6:0] est_gate;
wire [31:0] apb_rdata;
wire apb_ready;
wire apb_slverr;
wire [7:0] scan_out;

oamaru_tdi dut (
    .clk(clk),
    .rst_n(rst_n),
    .iq_valid(iq_valid),
    .iq_ready(iq_ready),
    .iq_data(iq_data),
    .iq_group(iq_group),
    .iq_tx(iq_tx),
    .iq_gate(iq_gate),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_group(est_group),
    .est_gate(est_gate),
    .pclk(pclk),
    .presetn(presetn),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// Pseudo-random numbers

reg [31:0] core_state = 32'h1234_5678;
reg [31:0] apb_state = 32'h9abc_def1;

function [31:0] xorshift;
    input [31:0] value;
    reg [31:0] step;
    begin
        step = value ^ (value << 13);
        step = step ^ (step >> 17);
        xorshift = step ^ (step << 5);
    end
endfunction

// Resets
// Both resets are low from the start. presetn is released first, rst_n a
// little later, both away from their clock's rising edge. Each is then
// asserted once more in the middle of the traffic, rst_n at CORE_RESET_AT
// and presetn at APB_RESET_AT core cycles after the first core release.

integer run_cycle = 0;
integer core_cycle = 0;
integer core_releases = 0;
integer apb_releases = 0;
reg core_released = 1'b0;
reg apb_released = 1'b0;

initial begin
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    core_releases = core_releases + 1;
    wait (run_cycle == CORE_RESET_AT);
    @(negedge clk);
    #(1.1);
    rst_n = 1'b0;
    core_released = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    core_released = 1'b1;
    core_releases = core_releases + 1;
end

initial begin
    repeat (10) @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
    apb_releases = apb_releases + 1;
    wait (run_cycle == APB_RESET_AT);
    @(negedge pclk);
    #(1.3);
    presetn = 1'b0;
    apb_released = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    presetn = 1'b1;
    apb_released = 1'b1;
    apb_releases = apb_releases + 1;
end

// run_cycle counts core cycles from the first core release, core_cycle from
// the latest one.
always @(posedge clk) begin
    if (core_releases > 0) begin
        run_cycle <= run_cycle + 1;
    end
    if (!core_released) begin
        core_cycle <= 0;
    end else begin
        core_cycle <= core_cycle + 1;
    end
end

// IQ source
// One ensemble in stream order from each core release, so that complete
// groups are read out; the first beat is offered in the first cycle after
// the release.

integer beat = 0;
integer accepted = 0;
integer accepted_last = 0;

always @(posedge clk) begin
    core_state <= xorshift(core_state);
    if (core_released && iq_valid && iq_ready) begin
        accepted <= accepted + 1;
        if (core_releases == 2) begin
            accepted_last <= accepted_last + 1;
        end
        beat = beat + 1;
    end
    if (!core_released) begin
        iq_valid <= 1'b0;
        beat = 0;
    end else if (!iq_valid || iq_ready) begin
        iq_valid <= core_state[3:0] != 4'd0;
        iq_gate <= beat % 128;
        iq_group <= (beat / 128) % 4;
        iq_tx <= (beat / 512) % 4;
        iq_data <= {core_state, ~core_state, core_state ^ 32'h5a5a_5a5a, xorshift(core_state)};
    end
    est_ready <= core_state[9:8] != 2'd0;
end

// APB master
// After each APB release it writes CTRL and NOISE_FLOOR once, then reads
// every register and one unmapped address in turn, with idle cycles in
// between. It starts no transfer while presetn is low; a transfer under way
// when presetn falls waits for apb_ready.

integer transfers = 0;
integer reads = 0;
integer reads_last = 0;

task apb_transfer;
    input write;
    input [11:0] address;
    input [31:0] data;
    begin
        @(posedge pclk);
        while (presetn !== 1'b1) begin
            @(posedge pclk);
        end
        apb_sel <= 1'b1;
        apb_enable <= 1'b0;
        apb_write <= write;
        apb_addr <= address;
        apb_wdata <= data;
        @(posedge pclk);
        apb_enable <= 1'b1;
        @(posedge pclk);
        while (apb_ready !== 1'b1) begin
            @(posedge pclk);
        end
        apb_sel <= 1'b0;
        apb_enable <= 1'b0;
        transfers = transfers + 1;
        if (!write) begin
            reads = reads + 1;
            if (apb_releases == 2) begin
                reads_last = reads_last + 1;
            end
        end
        apb_state = xorshift(apb_state);
        repeat (apb_state[2:0]) @(posedge pclk);
    end
endtask

integer register;
integer configured = 0;

initial begin
    wait (apb_released);
    repeat (3) @(posedge pclk);
    forever begin
        if (configured < apb_releases) begin
            configured = apb_releases;
            apb_transfer(1'b1, 12'h004, 32'h0000_0001);
            apb_transfer(1'b1, 12'h008, 32'h0000_0010);
        end
        for (register = 0; register < 8; register = register + 1) begin
            apb_transfer(1'b0, register == 7 ? 12'h100 : register * 4, 32'd0);
        end
    end
end

// Checks
// The first failure ends the run. A reset counts as seen once a rising edge
// of its clock has come while it is low.

integer estimates = 0;
integer estimates_last = 0;
integer core_in_reset = 0;
integer core_after_release = 0;
integer apb_in_reset = 0;
integer apb_after_release = 0;
reg core_reset_seen = 1'b0;
reg apb_reset_seen = 1'b0;

always @(posedge clk) begin
    core_reset_seen <= rst_n === 1'b0;
end

always @(posedge pclk) begin
    apb_reset_seen <= presetn === 1'b0;
end

task report_unknown;
    input [8*16-1:0] name;
    input [63:0] value;
    begin
        $display("XPROP FAIL %0s = %0h unknown at %0.3f ns (core cycle %0d after core release %0d, APB release %0d)",
            name, value, $realtime, core_cycle, core_releases, apb_releases);
        $finish;
    end
endtask

task report_not_low;
    input [8*16-1:0] name;
    input value;
    input [8*8-1:0] reset;
    begin
        $display("XPROP FAIL %0s = %0b not low during %0s low at %0.3f ns (after core release %0d, APB release %0d)",
            name, value, reset, $realtime, core_releases, apb_releases);
        $finish;
    end
endtask

always @(negedge clk) begin
    if (rst_n === 1'b0 && core_reset_seen) begin
        core_in_reset = core_in_reset + 1;
        if (iq_ready !== 1'b0) report_not_low("iq_ready", iq_ready, "rst_n");
        if (est_valid !== 1'b0) report_not_low("est_valid", est_valid, "rst_n");
    end else if (rst_n === 1'b1) begin
        core_after_release = core_after_release + 1;
        if (^iq_ready === 1'bx) report_unknown("iq_ready", iq_ready);
        if (^est_valid === 1'bx) report_unknown("est_valid", est_valid);
    end
    if (est_valid === 1'b1) begin
        if (^est_data === 1'bx) report_unknown("est_data", est_data);
        if (^est_group === 1'bx) report_unknown("est_group", est_group);
        if (^est_gate === 1'bx) report_unknown("est_gate", est_gate);
        if (est_ready === 1'b1) begin
            estimates = estimates + 1;
            if (core_releases == 2) begin
                estimates_last = estimates_last + 1;
            end
        end
    end
    if (run_cycle >= SCAN_SETTLE) begin
        if (^scan_out === 1'bx) report_unknown("scan_out", scan_out);
    end
end

always @(negedge pclk) begin
    if (presetn === 1'b0 && apb_reset_seen) begin
        apb_in_reset = apb_in_reset + 1;
        if (apb_ready !== 1'b0) report_not_low("apb_ready", apb_ready, "presetn");
    end else if (presetn === 1'b1) begin
        apb_after_release = apb_after_release + 1;
        if (^apb_ready === 1'bx) report_unknown("apb_ready", apb_ready);
        if (^apb_slverr === 1'bx) report_unknown("apb_slverr", apb_slverr);
        if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_write === 1'b0 && apb_ready === 1'b1) begin
            if (^apb_rdata === 1'bx) report_unknown("apb_rdata", apb_rdata);
        end
    end
    if (run_cycle >= SCAN_SETTLE) begin
        if (^scan_out === 1'bx) report_unknown("scan_out", scan_out);
    end
end

// Verdict
// A run without both resets seen twice, or without traffic on every
// interface after the last releases, proves nothing, so it fails.

initial begin
    wait (run_cycle == RUN_CYCLES);
    $display("XPROP core: %0d cycles judged in reset, %0d after release; %0d IQ beats, %0d estimates (%0d and %0d after the second release)",
        core_in_reset, core_after_release, accepted, estimates, accepted_last, estimates_last);
    $display("XPROP APB: %0d pclk cycles judged in reset, %0d after release; %0d reads (%0d after the second release)",
        apb_in_reset, apb_after_release, reads, reads_last);
    if (core_releases != 2 || apb_releases != 2) begin
        $display("XPROP FAIL %0d core and %0d APB releases, 2 of each expected", core_releases, apb_releases);
    end else if (accepted_last == 0 || estimates_last == 0 || reads_last == 0) begin
        $display("XPROP FAIL traffic missing after the second releases");
    end else begin
        $display("XPROP PASS");
    end
    $finish;
end

// Watchdog
initial begin
    #((RUN_CYCLES + 1000) * CLK_NS);
    $display("XPROP FAIL watchdog expired after %0d core cycles", run_cycle);
    $finish;
end

endmodule
