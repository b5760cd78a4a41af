// Correlator lane. A lane serves 12 / LANES of the twelve items of a gate
// (item i is transmit n = i % 3 + 1 of line i / 3), one item per cycle of the
// slot. Each item is rounded, its products and squares are formed in two
// stages, the second of which adds them into the partial lag-one and lag-zero
// sums of its line. The sums are presented with lane_valid once the last
// item of the slot has been added. The slot's words come in memory slot order,
// where transmit n of group g sits in slot (g + n) mod 4, and the lane picks
// its words by slot.
module tdi_lane #(
    parameter LANES = 3,
    parameter INDEX = 0
) (
    input              clk,
    input              rst_n,
    input              test_enable,
    input              slot_start,
    input              slot_gate_valid,
    input  [1:0]       slot_group,
    input              slot_coming,
    input  [1:0]       slot_coming_group,
    input  [6:0]       slot_gate,
    // A lane reads only the words of its own items.
    /* verilator lint_off UNUSEDSIGNAL */
    input  [511:0]     slot_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         lane_valid,
    output reg         lane_gate_valid,
    output reg [1:0]   lane_group,
    output reg [6:0]   lane_gate,
    output [4*26-1:0]  lane_r1_real,
    output [4*26-1:0]  lane_r1_imag,
    output [4*26-1:0]  lane_r0
);

    localparam ITEMS = 12 / LANES;
    localparam FIRST_ITEM = INDEX * ITEMS;
    localparam ITEM_BITS = ITEMS > 4 ? 3 : 2;
    localparam integer LAST_ITEM = ITEMS - 1;

    // item sequence
    // The reader issues a slot at most every ITEMS cycles, so slot_start
    // only comes while the lane is idle, with the count back at item 0. The
    // item is then the count itself, and the one-hot select of the sample
    // words is a register that already points at the next item.
    reg                  busy;
    reg  [ITEM_BITS-1:0] count;
    reg  [ITEMS-1:0]     selected;
    wire                 issue;
    wire [ITEM_BITS-1:0] item;
    wire                 issue_last;
    reg                  held_gate_valid;
    reg  [1:0]           held_group;
    reg  [6:0]           held_gate;
    wire                 issue_gate_valid;

    assign issue = slot_start | busy;
    assign item = count;
    assign issue_last = item == LAST_ITEM[ITEM_BITS-1:0];
    assign issue_gate_valid = slot_start ? slot_gate_valid : held_gate_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            count <= {ITEM_BITS{1'b0}};
            selected <= {{(ITEMS - 1){1'b0}}, 1'b1};
        end else if (issue) begin
            busy <= !issue_last;
            count <= issue_last ? {ITEM_BITS{1'b0}} : item + 1'b1;
            selected <= {selected[ITEMS-2:0], selected[ITEMS-1]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_gate_valid <= 1'b0;
        end else if (slot_start) begin
            held_gate_valid <= slot_gate_valid;
        end
    end

    always @(posedge clk) begin
        if (slot_start) begin
            held_group <= slot_group;
            held_gate <= slot_gate;
        end
    end

    // item table
    wire [1:0]  item_lines [0:ITEMS-1];
    wire        item_first_of_line [0:ITEMS-1];
    wire        item_includes_zero [0:ITEMS-1];

    genvar j;
    generate
        for (j = 0; j < ITEMS; j = j + 1) begin : items
            localparam integer NUMBER = FIRST_ITEM + j;
            localparam integer LINE = NUMBER / 3;
            localparam integer TRANSMIT = NUMBER % 3 + 1;
            assign item_lines[j] = LINE[1:0];
            assign item_first_of_line[j] = (j == 0) || (TRANSMIT == 1);
            assign item_includes_zero[j] = TRANSMIT == 1;
        end
    endgenerate

    // word selects
    // The candidates are the words of the lane's lines in every slot. Both
    // selects are registers that already point at the words of the next
    // item. The first item's selects load one cycle ahead of slot_start, from
    // the group that the corner turn is about to present.
    localparam integer LINE_LOW = FIRST_ITEM / 3;
    localparam integer LINE_HIGH = (FIRST_ITEM + ITEMS - 1) / 3;
    localparam integer LINES_SERVED = LINE_HIGH - LINE_LOW + 1;
    localparam integer WORDS = 4 * LINES_SERVED;

    reg  [WORDS-1:0] current_select;
    reg  [WORDS-1:0] previous_select;
    wire [ITEMS-1:0] next_item_hot;
    wire [1:0]       next_group;
    wire [3:0]       next_group_hot;
    wire [WORDS-1:0] current_select_next;
    wire [WORDS-1:0] previous_select_next;
    wire [31:0]      candidate_words [0:WORDS-1];

    assign next_item_hot = slot_coming ? {{(ITEMS - 1){1'b0}}, 1'b1} : {selected[ITEMS-2:0], selected[ITEMS-1]};
    assign next_group = slot_coming ? slot_coming_group : (slot_start ? slot_group : held_group);
    assign next_group_hot = 4'b0001 << next_group;

    genvar c;
    generate
        for (c = 0; c < WORDS; c = c + 1) begin : candidates
            localparam integer SLOT = c / LINES_SERVED;
            localparam integer LINE = LINE_LOW + c % LINES_SERVED;
            wire [ITEMS-1:0] current_terms;
            wire [ITEMS-1:0] previous_terms;

            assign candidate_words[c] = slot_data[(SLOT * 4 + LINE) * 32 +: 32];

            for (j = 0; j < ITEMS; j = j + 1) begin : terms
                localparam integer NUMBER = FIRST_ITEM + j;
                localparam integer TRANSMIT = NUMBER % 3 + 1;
                localparam integer CURRENT_GROUP = (SLOT - TRANSMIT + 4) % 4;
                localparam integer PREVIOUS_GROUP = (SLOT - TRANSMIT + 5) % 4;

                if (NUMBER / 3 == LINE) begin : own_line
                    assign current_terms[j] = next_item_hot[j] & next_group_hot[CURRENT_GROUP];
                    assign previous_terms[j] = next_item_hot[j] & next_group_hot[PREVIOUS_GROUP];
                end else begin : other_line
                    assign current_terms[j] = 1'b0;
                    assign previous_terms[j] = 1'b0;
                end
            end

            assign current_select_next[c] = |current_terms;
            assign previous_select_next[c] = |previous_terms;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_select <= {WORDS{1'b0}};
            previous_select <= {WORDS{1'b0}};
        end else if (slot_coming | (issue & !issue_last)) begin
            current_select <= current_select_next;
            previous_select <= previous_select_next;
        end
    end

    // round
    wire [31:0] current_word;
    wire [31:0] previous_word;
    wire [11:0] current_i_rounded;
    wire [11:0] current_q_rounded;
    wire [11:0] previous_i_rounded;
    wire [11:0] previous_q_rounded;

    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : select_bits
            wire [WORDS-1:0] column;

            for (j = 0; j < WORDS; j = j + 1) begin : columns
                assign column[j] = candidate_words[j][b];
            end

            assign current_word[b] = |(column & current_select);
            assign previous_word[b] = |(column & previous_select);
        end
    endgenerate

    tdi_round u_round_current_i (.sample(current_word[15:0]), .rounded(current_i_rounded));
    tdi_round u_round_current_q (.sample(current_word[31:16]), .rounded(current_q_rounded));
    tdi_round u_round_previous_i (.sample(previous_word[15:0]), .rounded(previous_i_rounded));
    tdi_round u_round_previous_q (.sample(previous_word[31:16]), .rounded(previous_q_rounded));

    wire round_clk;

    tdi_clock_gate u_round_gate (
        .clk(clk),
        .enable(issue),
        .test_enable(test_enable),
        .gated_clk(round_clk)
    );

    reg               round_valid;
    reg               round_last;
    reg signed [11:0] current_i;
    reg signed [11:0] current_q;
    reg signed [11:0] previous_i;
    reg signed [11:0] previous_q;
    reg        [1:0]  round_line;
    reg               round_first;
    reg               round_includes_zero;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_valid <= 1'b0;
            round_last <= 1'b0;
        end else begin
            round_valid <= issue;
            round_last <= issue & issue_last;
        end
    end

    // Flush slots run through the lane with zero samples, so their sums are 0.
    always @(posedge round_clk) begin
        current_i <= issue_gate_valid ? current_i_rounded : 12'd0;
        current_q <= issue_gate_valid ? current_q_rounded : 12'd0;
        previous_i <= issue_gate_valid ? previous_i_rounded : 12'd0;
        previous_q <= issue_gate_valid ? previous_q_rounded : 12'd0;
        round_line <= item_lines[item];
        round_first <= item_first_of_line[item];
        round_includes_zero <= item_includes_zero[item];
    end

    // multiply and square, first stage
    wire multiply_clk;

    tdi_clock_gate u_multiply_gate (
        .clk(clk),
        .enable(round_valid),
        .test_enable(test_enable),
        .gated_clk(multiply_clk)
    );

    wire [11:0] zero_i;
    wire [11:0] zero_q;

    assign zero_i = round_includes_zero ? previous_i : 12'd0;
    assign zero_q = round_includes_zero ? previous_q : 12'd0;

    wire signed [17:0] real_ii_high;
    wire signed [17:0] real_ii_low;
    wire signed [17:0] real_qq_high;
    wire signed [17:0] real_qq_low;
    wire signed [17:0] imag_qi_high;
    wire signed [17:0] imag_qi_low;
    wire signed [17:0] imag_iq_high;
    wire signed [17:0] imag_iq_low;
    wire        [21:0] power_i_outer;
    wire        [17:0] power_i_middle;
    wire        [21:0] power_q_outer;
    wire        [17:0] power_q_middle;
    wire        [21:0] power_zero_i_outer;
    wire        [17:0] power_zero_i_middle;
    wire        [21:0] power_zero_q_outer;
    wire        [17:0] power_zero_q_middle;

    tdi_multiply u_real_ii (.clk(multiply_clk), .multiplicand(current_i), .multiplier(previous_i),
        .product_high(real_ii_high), .product_low(real_ii_low));
    tdi_multiply u_real_qq (.clk(multiply_clk), .multiplicand(current_q), .multiplier(previous_q),
        .product_high(real_qq_high), .product_low(real_qq_low));
    tdi_multiply u_imag_qi (.clk(multiply_clk), .multiplicand(current_q), .multiplier(previous_i),
        .product_high(imag_qi_high), .product_low(imag_qi_low));
    tdi_multiply u_imag_iq (.clk(multiply_clk), .multiplicand(current_i), .multiplier(previous_q),
        .product_high(imag_iq_high), .product_low(imag_iq_low));
    tdi_square u_power_i (.clk(multiply_clk), .value(current_i),
        .square_outer(power_i_outer), .square_middle(power_i_middle));
    tdi_square u_power_q (.clk(multiply_clk), .value(current_q),
        .square_outer(power_q_outer), .square_middle(power_q_middle));
    tdi_square u_power_zero_i (.clk(multiply_clk), .value(zero_i),
        .square_outer(power_zero_i_outer), .square_middle(power_zero_i_middle));
    tdi_square u_power_zero_q (.clk(multiply_clk), .value(zero_q),
        .square_outer(power_zero_q_outer), .square_middle(power_zero_q_middle));

    reg       multiply_valid;
    reg       multiply_last;
    reg [1:0] multiply_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
            multiply_last <= 1'b0;
        end else begin
            multiply_valid <= round_valid;
            multiply_last <= round_valid & round_last;
        end
    end

    always @(posedge multiply_clk) begin
        multiply_line <= round_line;
    end

    // second stage and accumulate
    wire [25:0] real_terms [0:3];
    wire [25:0] imag_terms [0:3];
    wire [25:0] power_terms [0:7];

    assign real_terms[0] = {{2{real_ii_high[17]}}, real_ii_high, 6'd0};
    assign real_terms[1] = {{8{real_ii_low[17]}}, real_ii_low};
    assign real_terms[2] = {{2{real_qq_high[17]}}, real_qq_high, 6'd0};
    assign real_terms[3] = {{8{real_qq_low[17]}}, real_qq_low};
    assign imag_terms[0] = {{2{imag_qi_high[17]}}, imag_qi_high, 6'd0};
    assign imag_terms[1] = {{8{imag_qi_low[17]}}, imag_qi_low};
    assign imag_terms[2] = {{2{imag_iq_high[17]}}, imag_iq_high, 6'd0};
    assign imag_terms[3] = {{8{imag_iq_low[17]}}, imag_iq_low};
    assign power_terms[0] = {4'd0, power_i_outer};
    assign power_terms[1] = {8'd0, power_i_middle};
    assign power_terms[2] = {4'd0, power_q_outer};
    assign power_terms[3] = {8'd0, power_q_middle};
    assign power_terms[4] = {4'd0, power_zero_i_outer};
    assign power_terms[5] = {8'd0, power_zero_i_middle};
    assign power_terms[6] = {4'd0, power_zero_q_outer};
    assign power_terms[7] = {8'd0, power_zero_q_middle};

    wire [25:0] real_sums [0:3];
    wire [25:0] imag_sums [0:3];
    wire [25:0] power_sums [0:3];
    wire [25:0] real_base;
    wire [25:0] imag_base;
    wire [25:0] power_base;
    wire [25:0] real_next;
    wire [25:0] imag_next;
    wire [25:0] power_next;

    // running sums of the line in progress
    // An item's base is the result of the item just before it, so the running
    // registers load that result, or zero ahead of a line's first item. This
    // keeps the line select and its fan-out off the adder's path.
    reg [25:0] real_running;
    reg [25:0] imag_running;
    reg [25:0] power_running;

    always @(posedge multiply_clk) begin
        real_running <= round_first ? 26'd0 : real_next;
        imag_running <= round_first ? 26'd0 : imag_next;
        power_running <= round_first ? 26'd0 : power_next;
    end

    assign real_base = real_running;
    assign imag_base = imag_running;
    assign power_base = power_running;

    // carry-save trees with one carry-propagate adder each
    wire [25:0] real_sum_1;
    wire [25:0] real_carry_1;
    wire [25:0] real_sum_2;
    wire [25:0] real_carry_2;
    wire [25:0] real_sum_3;
    wire [25:0] real_carry_3;

    tdi_carry_save #(.WIDTH(26)) u_real_1 (.first(real_terms[0]), .second(real_terms[1]), .third(real_terms[2]),
        .carry_in(1'b0), .sum(real_sum_1), .carry(real_carry_1));
    tdi_carry_save #(.WIDTH(26)) u_real_2 (.first(real_sum_1), .second(real_carry_1), .third(real_terms[3]),
        .carry_in(1'b0), .sum(real_sum_2), .carry(real_carry_2));
    tdi_carry_save #(.WIDTH(26)) u_real_3 (.first(real_sum_2), .second(real_carry_2), .third(real_base),
        .carry_in(1'b0), .sum(real_sum_3), .carry(real_carry_3));

    assign real_next = real_sum_3 + real_carry_3;

    // The two subtracted terms enter inverted, and the carry inputs of the
    // first two rows add the two ones that complete their negation.
    wire [25:0] imag_sum_1;
    wire [25:0] imag_carry_1;
    wire [25:0] imag_sum_2;
    wire [25:0] imag_carry_2;
    wire [25:0] imag_sum_3;
    wire [25:0] imag_carry_3;

    tdi_carry_save #(.WIDTH(26)) u_imag_1 (.first(imag_terms[0]), .second(imag_terms[1]), .third(~imag_terms[2]),
        .carry_in(1'b1), .sum(imag_sum_1), .carry(imag_carry_1));
    tdi_carry_save #(.WIDTH(26)) u_imag_2 (.first(imag_sum_1), .second(imag_carry_1), .third(~imag_terms[3]),
        .carry_in(1'b1), .sum(imag_sum_2), .carry(imag_carry_2));
    tdi_carry_save #(.WIDTH(26)) u_imag_3 (.first(imag_sum_2), .second(imag_carry_2), .third(imag_base),
        .carry_in(1'b0), .sum(imag_sum_3), .carry(imag_carry_3));

    assign imag_next = imag_sum_3 + imag_carry_3;

    wire [25:0] power_sum_1 [0:2];
    wire [25:0] power_carry_1 [0:2];
    wire [25:0] power_sum_2 [0:1];
    wire [25:0] power_carry_2 [0:1];
    wire [25:0] power_sum_3;
    wire [25:0] power_carry_3;
    wire [25:0] power_sum_4;
    wire [25:0] power_carry_4;

    tdi_carry_save #(.WIDTH(26)) u_power_1a (.first(power_terms[0]), .second(power_terms[1]), .third(power_terms[2]),
        .carry_in(1'b0), .sum(power_sum_1[0]), .carry(power_carry_1[0]));
    tdi_carry_save #(.WIDTH(26)) u_power_1b (.first(power_terms[3]), .second(power_terms[4]), .third(power_terms[5]),
        .carry_in(1'b0), .sum(power_sum_1[1]), .carry(power_carry_1[1]));
    tdi_carry_save #(.WIDTH(26)) u_power_1c (.first(power_terms[6]), .second(power_terms[7]), .third(power_base),
        .carry_in(1'b0), .sum(power_sum_1[2]), .carry(power_carry_1[2]));
    tdi_carry_save #(.WIDTH(26)) u_power_2a (.first(power_sum_1[0]), .second(power_carry_1[0]), .third(power_sum_1[1]),
        .carry_in(1'b0), .sum(power_sum_2[0]), .carry(power_carry_2[0]));
    tdi_carry_save #(.WIDTH(26)) u_power_2b (.first(power_carry_1[1]), .second(power_sum_1[2]), .third(power_carry_1[2]),
        .carry_in(1'b0), .sum(power_sum_2[1]), .carry(power_carry_2[1]));
    tdi_carry_save #(.WIDTH(26)) u_power_3 (.first(power_sum_2[0]), .second(power_carry_2[0]), .third(power_sum_2[1]),
        .carry_in(1'b0), .sum(power_sum_3), .carry(power_carry_3));
    tdi_carry_save #(.WIDTH(26)) u_power_4 (.first(power_sum_3), .second(power_carry_3), .third(power_carry_2[1]),
        .carry_in(1'b0), .sum(power_sum_4), .carry(power_carry_4));

    assign power_next = power_sum_4 + power_carry_4;

    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lines
            if (3 * l + 2 >= FIRST_ITEM && 3 * l < FIRST_ITEM + ITEMS) begin : served
                wire       sum_clk;
                reg [25:0] real_sum;
                reg [25:0] imag_sum;
                reg [25:0] power_sum;

                tdi_clock_gate u_sum_gate (
                    .clk(clk),
                    .enable(multiply_valid && multiply_line == l),
                    .test_enable(test_enable),
                    .gated_clk(sum_clk)
                );

                always @(posedge sum_clk) begin
                    real_sum <= real_next;
                    imag_sum <= imag_next;
                    power_sum <= power_next;
                end

                assign real_sums[l] = real_sum;
                assign imag_sums[l] = imag_sum;
                assign power_sums[l] = power_sum;
            end else begin : unserved
                assign real_sums[l] = 26'd0;
                assign imag_sums[l] = 26'd0;
                assign power_sums[l] = 26'd0;
            end
            assign lane_r1_real[l * 26 +: 26] = real_sums[l];
            assign lane_r1_imag[l * 26 +: 26] = imag_sums[l];
            assign lane_r0[l * 26 +: 26] = power_sums[l];
        end
    endgenerate

    // slot result
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_valid <= 1'b0;
            lane_gate_valid <= 1'b0;
        end else begin
            lane_valid <= multiply_valid & multiply_last;
            if (round_valid & round_last) begin
                lane_gate_valid <= held_gate_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (round_valid & round_last) begin
            lane_group <= held_group;
            lane_gate <= held_gate;
        end
    end

endmodule
