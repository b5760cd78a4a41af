// Corner-turn memory: eight macros, four slots of one line pair each, with
// the group state and reader in tdi_reader. A run goes to slot (g + t) mod 4,
// so a read of one gate takes all eight macros, each slot at its own block.
// The arbiter drives the macro pins straight from the registered read and
// write requests. Read data goes into capture registers at the next edge with
// no logic in between, and one cycle later into the transfer registers that
// hold the gate for the lanes through the slot, still in slot order.
module tdi_corner_turn #(
    parameter LANES = 3
) (
    input clk,
    input rst_n,
    input test_enable,
    input write_valid,
    input [127:0] write_data,
    input [1:0] write_group,
    input [1:0] write_tx,
    input [6:0] write_gate,
    input write_tag_error,
    input write_run_done,
    input write_layout,
    input [1:0] write_slot,
    input [1:0] write_block,
    output write_grant,
    input credit_return,
    output reg slot_start,
    output reg slot_gate_valid,
    output reg [1:0] slot_group,
    output slot_coming,
    output [1:0] slot_coming_group,
    output reg [6:0] slot_gate,
    output [511:0] slot_data,
    output [15:0] dropped,
    output [15:0] groups_read
);

wire read_request;
wire flush_request;
wire [1:0] issue_group;
wire [6:0] issue_gate;
wire [7:0] issue_block;

tdi_reader #(
    .LANES(LANES)
) u_reader (
    .clk(clk),
    .rst_n(rst_n),
    .write_valid(write_valid),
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
    .read_request(read_request),
    .flush_request(flush_request),
    .issue_group(issue_group),
    .issue_gate(issue_gate),
    .issue_block(issue_block),
    .dropped(dropped),
    .groups_read(groups_read)
);

// bank arbiter
wire [3:0] write_select = {4{write_grant}} & (4'b0001 << write_slot);
wire [3:0] slot_enable = {4{read_request}} | write_select;
wire [8:0] write_address = {write_block, write_gate};
wire [35:0] bank_address;
wire [511:0] bank_data;

genvar slot;
generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : gen_address
        wire [8:0] read_address = {issue_block[slot * 2 +: 2], issue_gate};
        assign bank_address[slot * 9 +: 9] = read_request ? read_address : write_address;
    end
endgenerate

tdi_sram u_bank_s0_p0 (
    .clk(clk),
    .enable(slot_enable[0]),
    .write(write_select[0]),
    .address(bank_address[8:0]),
    .write_data(write_data[63:0]),
    .read_data(bank_data[63:0])
);

tdi_sram u_bank_s0_p1 (
    .clk(clk),
    .enable(slot_enable[0]),
    .write(write_select[0]),
    .address(bank_address[8:0]),
    .write_data(write_data[127:64]),
    .read_data(bank_data[127:64])
);

tdi_sram u_bank_s1_p0 (
    .clk(clk),
    .enable(slot_enable[1]),
    .write(write_select[1]),
    .address(bank_address[17:9]),
    .write_data(write_data[63:0]),
    .read_data(bank_data[191:128])
);

tdi_sram u_bank_s1_p1 (
    .clk(clk),
    .enable(slot_enable[1]),
    .write(write_select[1]),
    .address(bank_address[17:9]),
    .write_data(write_data[127:64]),
    .read_data(bank_data[255:192])
);

tdi_sram u_bank_s2_p0 (
    .clk(clk),
    .enable(slot_enable[2]),
    .write(write_select[2]),
    .address(bank_address[26:18]),
    .write_data(write_data[63:0]),
    .read_data(bank_data[319:256])
);

tdi_sram u_bank_s2_p1 (
    .clk(clk),
    .enable(slot_enable[2]),
    .write(write_select[2]),
    .address(bank_address[26:18]),
    .write_data(write_data[127:64]),
    .read_data(bank_data[383:320])
);

tdi_sram u_bank_s3_p0 (
    .clk(clk),
    .enable(slot_enable[3]),
    .write(write_select[3]),
    .address(bank_address[35:27]),
    .write_data(write_data[63:0]),
    .read_data(bank_data[447:384])
);

tdi_sram u_bank_s3_p1 (
    .clk(clk),
    .enable(slot_enable[3]),
    .write(write_select[3]),
    .address(bank_address[35:27]),
    .write_data(write_data[127:64]),
    .read_data(bank_data[511:448])
);

// slot pipeline
reg capture_read;
reg capture_flush;
reg transfer_read;
reg transfer_flush;
reg [1:0] capture_group;
reg [6:0] capture_gate;
reg [1:0] transfer_group;
reg [6:0] transfer_gate;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        capture_read <= 1'b0;
        capture_flush <= 1'b0;
        transfer_read <= 1'b0;
        transfer_flush <= 1'b0;
        slot_start <= 1'b0;
        slot_gate_valid <= 1'b0;
    end else begin
        capture_read <= read_request;
        capture_flush <= flush_request;
        transfer_read <= capture_read;
        transfer_flush <= capture_flush;
        slot_start <= transfer_read | transfer_flush;
        slot_gate_valid <= transfer_read;
    end
end

always @(posedge clk) begin
    capture_group <= issue_group;
    capture_gate <= issue_gate;
    transfer_group <= capture_group;
    transfer_gate <= capture_gate;
    slot_group <= transfer_group;
    slot_gate <= transfer_gate;
end

// read capture beside each macro
wire [511:0] capture_data;

genvar bank;
generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_capture
        wire capture_clk;
        reg [63:0] word;

        tdi_clock_gate u_gate (
            .clk(clk),
            .enable(capture_read),
            .test_enable(test_enable),
            .gated_clk(capture_clk)
        );

        always @(posedge capture_clk) begin
            word <= bank_data[bank * 64 +: 64];
        end

        assign capture_data[bank * 64 +: 64] = word;
    end
endgenerate

// transfer to the lanes
wire transfer_clk;
reg [511:0] transfer_data;

tdi_clock_gate u_transfer_gate (
    .clk(clk),
    .enable(transfer_read),
    .test_enable(test_enable),
    .gated_clk(transfer_clk)
);

always @(posedge transfer_clk) begin
    transfer_data <= capture_data;
end

assign slot_data = transfer_data;
assign slot_coming = transfer_read | transfer_flush;
assign slot_coming_group = transfer_group;

endmodule
