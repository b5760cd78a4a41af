// Oamaru-TDI tissue Doppler estimator, top level
module oamaru_tdi #(
    parameter LANES = 2
) (
    input clk,
    input rst_n,
    input iq_valid,
    output iq_ready,
    input [127:0] iq_data,
    input [1:0] iq_group,
    input [1:0] iq_tx,
    input [6:0] iq_gate,
    output est_valid,
    input est_ready,
    output [63:0] est_data,
    output [1:0] est_group,
    output [6:0] est_gate,
    input pclk,
    input presetn,
    input apb_sel,
    input apb_enable,
    input apb_write,
    input [11:0] apb_addr,
    input [31:0] apb_wdata,
    output [31:0] apb_rdata,
    output apb_ready,
    output apb_slverr,
    input scan_en,
    input test_mode,
    input [7:0] scan_in,
    output [7:0] scan_out
);

// resets
wire core_rst_n;
wire apb_rst_n;

tdi_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
);

tdi_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(apb_rst_n)
);

// registers and crossings
wire core_config_valid;
wire core_enable;
wire [7:0] core_noise_floor;
wire [15:0] tag_errors;
wire [15:0] dropped;
wire [15:0] groups_read;

tdi_regs #(
    .LANES(LANES)
) u_regs (
    .pclk(pclk),
    .apb_rst_n(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .core_config_valid(core_config_valid),
    .core_enable(core_enable),
    .core_noise_floor(core_noise_floor),
    .tag_errors(tag_errors),
    .dropped(dropped),
    .groups_read(groups_read)
);

// ingest
wire write_valid;
wire [127:0] write_data;
wire [1:0] write_group;
wire [1:0] write_tx;
wire [6:0] write_gate;
wire write_tag_error;
wire write_run_done;
wire write_layout;
wire [1:0] write_slot;
wire [1:0] write_block;
wire write_grant;

tdi_ingest u_ingest (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .config_valid(core_config_valid),
    .enable(core_enable),
    .iq_valid(iq_valid),
    .iq_ready(iq_ready),
    .iq_data(iq_data),
    .iq_group(iq_group),
    .iq_tx(iq_tx),
    .iq_gate(iq_gate),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_group(write_group),
    .write_tx(write_tx),
    .write_gate(write_gate),
    .write_tag_error(write_tag_error),
    .write_run_done(write_run_done),
    .write_layout(write_layout),
    .write_slot(write_slot),
    .write_block(write_block),
    .write_grant(write_grant),
    .tag_errors(tag_errors)
);

// corner turn
wire credit_return;
wire slot_start;
wire slot_gate_valid;
wire [1:0] slot_group;
wire slot_coming;
wire [1:0] slot_coming_group;
wire [6:0] slot_gate;
wire [511:0] slot_data;

tdi_corner_turn #(
    .LANES(LANES)
) u_corner_turn (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_group(write_group),
    .write_tx(write_tx),
    .write_gate(write_gate),
    .write_tag_error(write_tag_error),
    .write_run_done(write_run_done),
    .write_layout(write_layout),
    .write_slot(write_slot),
    .write_block(write_block),
    .write_grant(write_grant),
    .credit_return(credit_return),
    .slot_start(slot_start),
    .slot_gate_valid(slot_gate_valid),
    .slot_group(slot_group),
    .slot_coming(slot_coming),
    .slot_coming_group(slot_coming_group),
    .slot_gate(slot_gate),
    .slot_data(slot_data),
    .dropped(dropped),
    .groups_read(groups_read)
);

// correlator lanes
wire [LANES-1:0] lane_valid;
wire [LANES-1:0] lane_gate_valid;
wire [LANES*2-1:0] lane_group;
wire [LANES*7-1:0] lane_gate;
wire [LANES*104-1:0] lane_r1_real;
wire [LANES*104-1:0] lane_r1_imag;
wire [LANES*104-1:0] lane_r0;

genvar lane;
generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
        tdi_lane #(
            .LANES(LANES),
            .INDEX(lane)
        ) u_lane (
            .clk(clk),
            .rst_n(core_rst_n),
            .test_enable(scan_en),
            .slot_start(slot_start),
            .slot_gate_valid(slot_gate_valid),
            .slot_group(slot_group),
            .slot_coming(slot_coming),
            .slot_coming_group(slot_coming_group),
            .slot_gate(slot_gate),
            .slot_data(slot_data),
            .lane_valid(lane_valid[lane]),
            .lane_gate_valid(lane_gate_valid[lane]),
            .lane_group(lane_group[lane * 2 +: 2]),
            .lane_gate(lane_gate[lane * 7 +: 7]),
            .lane_r1_real(lane_r1_real[lane * 104 +: 104]),
            .lane_r1_imag(lane_r1_imag[lane * 104 +: 104]),
            .lane_r0(lane_r0[lane * 104 +: 104])
        );
    end
endgenerate

// averaging
// One averaged line per cycle, two at LANES = 4.
localparam AVERAGE_PATHS = LANES == 4 ? 2 : 1;

wire avg_valid;
wire [1:0] avg_line;
wire avg_last;
wire [1:0] avg_group;
wire [6:0] avg_gate;
wire [AVERAGE_PATHS*30-1:0] avg_a1_real;
wire [AVERAGE_PATHS*30-1:0] avg_a1_imag;
wire [AVERAGE_PATHS*30-1:0] avg_a0;
wire [AVERAGE_PATHS*4-1:0] avg_count;

// The lanes run in lockstep, so lane 0 alone carries the slot tags on.
tdi_average #(
    .LANES(LANES)
) u_average (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .in_valid(lane_valid[0]),
    .in_gate_valid(lane_gate_valid[0]),
    .in_group(lane_group[1:0]),
    .in_gate(lane_gate[6:0]),
    .in_r1_real(lane_r1_real),
    .in_r1_imag(lane_r1_imag),
    .in_r0(lane_r0),
    .avg_valid(avg_valid),
    .avg_line(avg_line),
    .avg_last(avg_last),
    .avg_group(avg_group),
    .avg_gate(avg_gate),
    .avg_a1_real(avg_a1_real),
    .avg_a1_imag(avg_a1_imag),
    .avg_a0(avg_a0),
    .avg_count(avg_count)
);

// estimator
wire out_valid;
wire [63:0] out_data;
wire [1:0] out_group;
wire [6:0] out_gate;

tdi_estimator #(
    .LANES(LANES)
) u_estimator (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .avg_valid(avg_valid),
    .avg_line(avg_line),
    .avg_last(avg_last),
    .avg_group(avg_group),
    .avg_gate(avg_gate),
    .avg_a1_real(avg_a1_real),
    .avg_a1_imag(avg_a1_imag),
    .avg_a0(avg_a0),
    .avg_count(avg_count),
    .noise_floor(core_noise_floor),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_group(out_group),
    .out_gate(out_gate)
);

// output FIFO
tdi_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .push(out_valid),
    .push_data(out_data),
    .push_group(out_group),
    .push_gate(out_gate),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_group(est_group),
    .est_gate(est_gate),
    .credit_return(credit_return),
    .test_enable(scan_en)
);

// Scan chains are stitched after synthesis.
assign scan_out = 8'd0;

endmodule
