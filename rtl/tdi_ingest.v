// IQ input stage. iq_ready comes from a flip-flop, so a two-entry skid buffer
// takes the beat that may arrive in the cycle after the buffer stops having
// room. Each accepted beat is checked against the previous accepted beat for
// the gate order within a run and the run order of the stream, and the verdict
// travels with the beat, as do its memory slot and block in the layout of its
// ensemble. The head entry is the write request and leaves when the corner
// turn grants its write.
module tdi_ingest (
    input clk,
    input rst_n,
    input test_enable,
    input config_valid,
    input enable,
    input iq_valid,
    output iq_ready,
    input [127:0] iq_data,
    input [1:0] iq_group,
    input [1:0] iq_tx,
    input [6:0] iq_gate,
    output write_valid,
    output [127:0] write_data,
    output [1:0] write_group,
    output [1:0] write_tx,
    output [6:0] write_gate,
    output write_tag_error,
    output write_run_done,
    output write_layout,
    output [1:0] write_slot,
    output [1:0] write_block,
    input write_grant,
    output [15:0] tag_errors
);

reg ready;
reg [1:0] count;
reg previous_valid;
reg [1:0] previous_group;
reg [1:0] previous_tx;
reg [6:0] expected_gate;
reg run_intact;
reg [15:0] error_count;
reg layout;
reg [145:0] head;
reg [145:0] spare;

wire accept = iq_valid & ready;

// tag order
wire gate_first = (iq_gate == 7'd0);
wire gate_last = (iq_gate == 7'd127);
wire same_run = (iq_group == previous_group) & (iq_tx == previous_tx);
wire continues = previous_valid & same_run & (iq_gate == expected_gate);
wire [1:0] successor_group = previous_group + 2'd1;
wire [1:0] successor_tx = (previous_group == 2'd3) ? previous_tx + 2'd1 : previous_tx;
wire successor = (iq_group == successor_group) & (iq_tx == successor_tx);
wire run_follows = ~previous_valid | ((expected_gate == 7'd0) & successor);
wire tag_error = gate_first ? ~run_follows : ~continues;
wire intact_next = gate_first | (continues & run_intact);
wire run_done = gate_last & intact_next;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        previous_valid <= 1'b0;
        previous_group <= 2'd0;
        previous_tx <= 2'd0;
        expected_gate <= 7'd0;
        run_intact <= 1'b0;
    end else if (accept) begin
        previous_valid <= 1'b1;
        previous_group <= iq_group;
        previous_tx <= iq_tx;
        expected_gate <= iq_gate + 7'd1;
        run_intact <= intact_next;
    end
end

// memory layout
// The layout flips at the first beat of transmit 0 after a beat of another
// transmit, so every run of one ensemble lands in the same layout.
wire layout_flip = previous_valid & (previous_tx != 2'd0) & (iq_tx == 2'd0);
wire beat_layout = layout ^ layout_flip;
wire [1:0] beat_slot = iq_group + iq_tx;
wire [1:0] beat_block = beat_layout ? iq_tx : iq_group;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        layout <= 1'b0;
    end else if (accept) begin
        layout <= beat_layout;
    end
end

// The error is registered before it is counted, to keep the increment off
// the input port paths.
reg error_event;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        error_event <= 1'b0;
    end else begin
        error_event <= accept & tag_error;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        error_count <= 16'd0;
    end else if (error_event & (error_count != 16'hffff)) begin
        error_count <= error_count + 16'd1;
    end
end

// skid buffer
wire [1:0] count_next = count + {1'b0, accept} - {1'b0, write_grant};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        count <= 2'd0;
        ready <= 1'b0;
    end else begin
        count <= count_next;
        ready <= config_valid & enable & ~count_next[1];
    end
end

// The entries load whenever they may take a beat, valid or not, and count
// alone says which hold one.
wire [145:0] incoming = {beat_block, beat_slot, beat_layout, run_done, tag_error, iq_gate, iq_tx, iq_group, iq_data};
wire head_load = write_grant | (count == 2'd0);
wire spare_load = (count == 2'd1) & ~write_grant;
wire head_clk;
wire spare_clk;

tdi_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clk)
);

tdi_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
);

always @(posedge head_clk) begin
    head <= count[1] ? spare : incoming;
end

always @(posedge spare_clk) begin
    spare <= incoming;
end

assign iq_ready = ready;
assign write_valid = (count != 2'd0);
assign write_data = head[127:0];
assign write_group = head[129:128];
assign write_tx = head[131:130];
assign write_gate = head[138:132];
assign write_tag_error = head[139];
assign write_run_done = head[140];
assign write_layout = head[141];
assign write_slot = head[143:142];
assign write_block = head[145:144];
assign tag_errors = error_count;

endmodule
