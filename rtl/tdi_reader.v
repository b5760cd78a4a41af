// Group state and reader of the corner turn. Granted writes update the
// transmit marks, and the write of gate 127 of transmit 3 either queues its
// group, locked, or drops it, and clears the group's marks. The reader takes
// locked groups in completion order and issues one gate every 12 / LANES
// cycles while it holds a credit, then two flush slots. A write waits while
// its word belongs to a locked group whose gate the reader has not issued,
// and any write waits for a read in the same cycle.
module tdi_reader #(
    parameter LANES = 3
) (
    input clk,
    input rst_n,
    input write_valid,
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
    output read_request,
    output flush_request,
    output [1:0] issue_group,
    output [6:0] issue_gate,
    output [7:0] issue_block,
    output [15:0] dropped,
    output [15:0] groups_read
);

localparam integer GATE_WAIT = 12 / LANES - 1;

reg [15:0] marks;
reg [3:0] locked;
reg [3:0] locked_layout;
reg [7:0] queue;
reg [2:0] queue_count;
reg active;
reg [1:0] current_group;
reg current_layout;
reg [6:0] current_gate;
reg [1:0] flush_count;
reg [2:0] wait_count;
reg [4:0] credits;
reg issue_read;
reg issue_flush;
reg [1:0] issue_group_word;
reg [6:0] issue_gate_word;
reg [7:0] issue_block_word;
reg [15:0] dropped_count;
reg [15:0] groups_count;

// slot ownership and arbitration
// A locked group in the first layout owns block h of every slot, and in the
// second layout slot h + b of every block b.
wire gate_passed = active & (write_gate <= current_gate);
wire [3:0] owner;

genvar owner_index;
generate
    for (owner_index = 0; owner_index < 4; owner_index = owner_index + 1) begin : gen_owner
        wire [1:0] group_id = owner_index;
        wire [1:0] owned_slot = group_id + write_block;
        wire owns_word = locked_layout[owner_index] ? (write_slot == owned_slot) : (write_block == group_id);
        wire passed = gate_passed & (current_group == group_id);
        assign owner[owner_index] = locked[owner_index] & owns_word & ~passed;
    end
endgenerate

wire held = |owner;
wire grant = write_valid & ~held & ~issue_read;

// ensemble decision
wire [2:0] group_marks = marks[write_group * 4 +: 3];
wire decide = grant & (write_gate == 7'd127) & (write_tx == 2'd3);
wire complete = decide & write_run_done & (&group_marks);
wire drop = decide & ~complete;

// reader
wire slot_free = (wait_count == 3'd0);
wire have_credit = (credits != 5'd0);
wire queued = (queue_count != 3'd0);
wire flush_issue = slot_free & (flush_count != 2'd0);
wire next_issue = slot_free & active & have_credit;
wire idle = ~active & (flush_count == 2'd0);
wire start = slot_free & idle & have_credit & (queued | complete);
wire [1:0] start_group = queued ? queue[1:0] : write_group;
wire start_layout = queued ? locked_layout[queue[1:0]] : write_layout;
wire last_issue = next_issue & (current_gate == 7'd126);
wire take = start & queued;
wire enqueue = complete & ~(start & ~queued);

// marks
wire start_ensemble = grant & (write_gate == 7'd0) & (write_tx == 2'd0);
wire start_run = grant & (write_gate == 7'd0);
wire end_run = grant & write_run_done;
wire clear_all = grant & write_tag_error;
wire [3:0] write_group_hot = 4'b0001 << write_group;
wire [3:0] write_tx_hot = 4'b0001 << write_tx;
wire [15:0] marks_next;

genvar group_index;
genvar tx_index;
generate
    for (group_index = 0; group_index < 4; group_index = group_index + 1) begin : gen_group
        for (tx_index = 0; tx_index < 4; tx_index = tx_index + 1) begin : gen_mark
            wire this_group = write_group_hot[group_index];
            wire this_run = this_group & write_tx_hot[tx_index];
            wire early_clear = (this_group & start_ensemble) | (this_run & start_run) | clear_all;
            wire late_clear = this_group & decide;
            wire mark_set = this_run & end_run;
            wire mark_kept = marks[group_index * 4 + tx_index] & ~early_clear;
            assign marks_next[group_index * 4 + tx_index] = ~late_clear & (mark_set | mark_kept);
        end
    end
endgenerate

// completion queue
wire [2:0] queue_left = queue_count - {2'd0, take};
wire [7:0] queue_shifted = take ? {2'b00, queue[7:2]} : queue;
wire [3:0] queue_slot_hot = 4'b0001 << queue_left[1:0];
wire [7:0] queue_next;

genvar entry_index;
generate
    for (entry_index = 0; entry_index < 4; entry_index = entry_index + 1) begin : gen_queue
        wire fill = enqueue & queue_slot_hot[entry_index];
        assign queue_next[entry_index * 2 +: 2] = fill ? write_group : queue_shifted[entry_index * 2 +: 2];
    end
endgenerate

// locks
reg [3:0] locked_next;

always @(*) begin
    locked_next = locked;
    if (last_issue) begin
        locked_next[current_group] = 1'b0;
    end
    if (complete) begin
        locked_next[write_group] = 1'b1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        locked_layout <= 4'd0;
    end else if (complete) begin
        locked_layout[write_group] <= write_layout;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        marks <= 16'd0;
        locked <= 4'd0;
        queue_count <= 3'd0;
    end else begin
        marks <= marks_next;
        locked <= locked_next;
        queue_count <= queue_left + {2'd0, enqueue};
    end
end

always @(posedge clk) begin
    queue <= queue_next;
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        active <= 1'b0;
        current_group <= 2'd0;
        current_layout <= 1'b0;
        current_gate <= 7'd0;
    end else if (start) begin
        active <= 1'b1;
        current_group <= start_group;
        current_layout <= start_layout;
        current_gate <= 7'd0;
    end else if (next_issue) begin
        active <= ~last_issue;
        current_gate <= current_gate + 7'd1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        flush_count <= 2'd0;
    end else if (last_issue) begin
        flush_count <= 2'd2;
    end else if (flush_issue) begin
        flush_count <= flush_count - 2'd1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        wait_count <= 3'd0;
    end else if (start | next_issue | flush_issue) begin
        wait_count <= GATE_WAIT[2:0];
    end else if (!slot_free) begin
        wait_count <= wait_count - 3'd1;
    end
end

// credits from the output FIFO
wire [4:0] credits_taken = credits - {4'd0, start | next_issue};

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        credits <= 5'd16;
    end else begin
        credits <= credits_taken + {4'd0, credit_return};
    end
end

// issue register
always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        issue_read <= 1'b0;
        issue_flush <= 1'b0;
    end else begin
        issue_read <= start | next_issue;
        issue_flush <= flush_issue;
    end
end

// Slot s holds transmit s - g of group g, at block g in the first layout
// and block s - g in the second.
wire [1:0] read_group = start ? start_group : current_group;
wire read_layout = start ? start_layout : current_layout;
wire [7:0] read_block;

genvar slot_index;
generate
    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : gen_read_block
        wire [1:0] slot_id = slot_index;
        wire [1:0] slot_tx = slot_id - read_group;
        assign read_block[slot_index * 2 +: 2] = read_layout ? slot_tx : read_group;
    end
endgenerate

always @(posedge clk) begin
    if (start) begin
        issue_group_word <= start_group;
        issue_gate_word <= 7'd0;
        issue_block_word <= read_block;
    end else if (next_issue) begin
        issue_group_word <= current_group;
        issue_gate_word <= current_gate + 7'd1;
        issue_block_word <= read_block;
    end
end

// counters
// The events are registered first, because drop and start sit at the end of
// the write decision and a 16-bit increment behind them does not fit a cycle.
reg dropped_event;
reg started_event;

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        dropped_event <= 1'b0;
        started_event <= 1'b0;
    end else begin
        dropped_event <= drop;
        started_event <= start;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        dropped_count <= 16'd0;
    end else if (dropped_event & (dropped_count != 16'hffff)) begin
        dropped_count <= dropped_count + 16'd1;
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        groups_count <= 16'd0;
    end else if (started_event) begin
        groups_count <= groups_count + 16'd1;
    end
end

assign write_grant = grant;
assign read_request = issue_read;
assign flush_request = issue_flush;
assign issue_group = issue_group_word;
assign issue_gate = issue_gate_word;
assign issue_block = issue_block_word;
assign dropped = dropped_count;
assign groups_read = groups_count;

endmodule
