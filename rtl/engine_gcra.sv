// GCRA recompute for departures and first insertions, five stages.
// Times are taken relative to the base slot, where a time up to 4,096 slots
// behind reads as behind, so every later step is exact signed arithmetic on
// 21 bits. A departure adds the increments to max(TAT, 16t), keeps each sum
// within 458,752 units of 16t and aims at T >= t + 1. An arrival keeps the
// stored times and aims at T >= S_p. With S_p = t + 1 after a departure, the
// last stage also tells whether T lies beyond the port's next half-turn.
module engine_gcra
    import zamora_pkg::*;
    import engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic        arrival,
    input  logic [14:0] base_slot,
    input  vc_state_t   state,
    input  descriptor_t descriptor,
    output logic        times_valid,
    output logic [18:0] peak_tat,
    output logic [18:0] sustained_tat,
    output logic        slot_valid,
    output logic [14:0] target_slot,
    output logic        half_turn
);

    // stage strobes
    logic [5:1] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[4:1], load};
        end
    end

    assign times_valid = stage[3];
    assign slot_valid = stage[5];

    // stage 1: distances to the base slot, decoded increments and tolerances
    logic        clk_1;
    logic [18:0] peak_distance_1;
    logic [18:0] sustained_distance_1;
    logic [18:0] peak_increment_1;
    logic [18:0] sustained_increment_1;
    logic [20:0] peak_reach_1;
    logic [20:0] sustained_reach_1;
    logic        vbr_1;
    logic        arrival_1;
    logic [14:0] base_1;
    logic [9:0]  cdvt_less;
    logic [15:0] burst_less;

    // A departure aims one slot past E, an arrival at E itself, so the
    // tolerance carries the ceiling: 16 tol + 1 or 16 (tol - 1) + 1.
    assign cdvt_less = {1'b0, descriptor.cdvt} - {9'b0, arrival};
    assign burst_less = {1'b0, tolerance_slots(descriptor.burst_tolerance)} - {15'b0, arrival};

    clock_gate u_gate_1 (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (clk_1)
    );

    always_ff @(posedge clk_1) begin
        peak_distance_1       <= state.peak_tat - {base_slot, 4'b0};
        sustained_distance_1  <= state.sustained_tat - {base_slot, 4'b0};
        peak_increment_1      <= increment_units(descriptor.peak_increment);
        sustained_increment_1 <= increment_units(descriptor.sustained_increment);
        peak_reach_1          <= {{7{cdvt_less[9]}}, cdvt_less, 4'b0001};
        sustained_reach_1     <= {burst_less[15], burst_less, 4'b0001};
        vbr_1                 <= descriptor.service_class == CLASS_VBR;
        arrival_1             <= arrival;
        base_1                <= base_slot;
    end

    // stage 2: max with the slot, the increment added and the limit, or the
    // stored time
    logic        clk_2;
    logic        peak_behind;
    logic        sustained_behind;
    logic [20:0] peak_start;
    logic [20:0] sustained_start;
    logic [20:0] peak_sum;
    logic [20:0] sustained_sum;
    logic [20:0] peak_limited;
    logic [20:0] sustained_limited;
    logic [20:0] peak_relative_2;
    logic [20:0] sustained_relative_2;
    logic [20:0] peak_reach_2;
    logic [20:0] sustained_reach_2;
    logic        vbr_2;
    logic        arrival_2;
    logic [14:0] base_2;

    assign peak_behind = &peak_distance_1[18:16];
    assign sustained_behind = &sustained_distance_1[18:16];

    always_comb begin
        if (arrival_1) begin
            peak_start      = {{2{peak_behind}}, peak_distance_1};
            sustained_start = {{2{sustained_behind}}, sustained_distance_1};
        end else begin
            peak_start      = peak_behind ? '0 : {2'b0, peak_distance_1};
            sustained_start = sustained_behind ? '0 : {2'b0, sustained_distance_1};
        end
    end

    // The limit keeps a time that ran ahead on an old tolerance from reading
    // as behind after the host writes a slower contract.
    assign peak_sum = peak_start + {2'b0, peak_increment_1};
    assign sustained_sum = sustained_start + {2'b0, sustained_increment_1};
    assign peak_limited = (peak_sum > REACH_UNITS) ? REACH_UNITS : peak_sum;
    assign sustained_limited = (sustained_sum > REACH_UNITS) ? REACH_UNITS : sustained_sum;

    clock_gate u_gate_2 (
        .clk         (clk),
        .enable      (stage[1]),
        .test_enable (scan_en),
        .gated_clk   (clk_2)
    );

    always_ff @(posedge clk_2) begin
        peak_relative_2      <= arrival_1 ? peak_start : peak_limited;
        sustained_relative_2 <= arrival_1 ? sustained_start : sustained_limited;
        peak_reach_2         <= peak_reach_1;
        sustained_reach_2    <= sustained_reach_1;
        vbr_2                <= vbr_1;
        arrival_2            <= arrival_1;
        base_2               <= base_1;
    end

    // stage 3: earliest times less the tolerances, and the new TATs
    logic        clk_3;
    logic [20:0] peak_earliest_3;
    logic [20:0] sustained_earliest_3;
    logic        vbr_3;
    logic        arrival_3;
    logic [14:0] base_3;

    clock_gate u_gate_3 (
        .clk         (clk),
        .enable      (stage[2]),
        .test_enable (scan_en),
        .gated_clk   (clk_3)
    );

    always_ff @(posedge clk_3) begin
        peak_earliest_3      <= peak_relative_2 - peak_reach_2;
        sustained_earliest_3 <= sustained_relative_2 - sustained_reach_2;
        peak_tat             <= peak_relative_2[18:0] + {base_2, 4'b0};
        sustained_tat        <= sustained_relative_2[18:0] + {base_2, 4'b0};
        vbr_3                <= vbr_2;
        arrival_3            <= arrival_2;
        base_3               <= base_2;
    end

    // stage 4: the later of the two, in whole slots from the base
    logic        clk_4;
    logic        take_sustained;
    logic [20:0] earliest;
    logic [15:0] offset_4;
    logic        arrival_4;
    logic [14:0] base_4;
    logic [14:0] current_slot;
    logic [7:0]  current_half_4;

    assign take_sustained = vbr_3 && ($signed(sustained_earliest_3) > $signed(peak_earliest_3));
    assign earliest = take_sustained ? sustained_earliest_3 : peak_earliest_3;
    assign current_slot = base_3 + {14'b0, ~arrival_3};

    clock_gate u_gate_4 (
        .clk         (clk),
        .enable      (stage[3]),
        .test_enable (scan_en),
        .gated_clk   (clk_4)
    );

    always_ff @(posedge clk_4) begin
        offset_4       <= earliest[20] ? 16'd0 : earliest[19:4];
        arrival_4      <= arrival_3;
        base_4         <= base_3;
        current_half_4 <= current_slot[14:7];
    end

    // stage 5: target slot, and d = (T div 128 - S_p div 128) mod 256 past 1
    logic        clk_5;
    logic [14:0] target;
    logic [7:0]  half_distance;

    assign target = base_4 + offset_4[14:0] + {14'b0, ~arrival_4};
    assign half_distance = target[14:7] - current_half_4;

    clock_gate u_gate_5 (
        .clk         (clk),
        .enable      (stage[4]),
        .test_enable (scan_en),
        .gated_clk   (clk_5)
    );

    always_ff @(posedge clk_5) begin
        target_slot <= target;
        half_turn   <= half_distance > 8'd1;
    end

endmodule
