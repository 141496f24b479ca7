// TAT ageing visits one VC in turn every fourth frame and pulls each time
// that is behind its port's slot up to that slot. A VC with queued cells is
// pulled up too, or a slow VBR VC's peak TAT would age out of its window
// between departures. The departure's max(TAT, 16t) makes this harmless.
module engine_sweep
    import engine_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              running,
    input  logic [5:0]        cycle,
    input  logic [1:0]        frame_index,
    input  vc_state_t         state_rdata,
    input  descriptor_t       descriptor_rdata,
    input  logic [1:0][14:0]  slot_counter,

    output logic              state_men,
    output logic              state_wen,
    output logic [8:0]        state_addr,
    output vc_state_t         state_wdata,
    output logic [63:0]       state_wmask,
    output logic              descriptor_men,
    output logic [8:0]        descriptor_addr
);

    logic        sweep_read;
    logic        sweep_check;
    logic        sweep_write;
    logic        sweep_active;
    logic [8:0]  sweep_vc;
    logic [14:0] slot;
    logic [18:0] peak_distance;
    logic [18:0] sustained_distance;
    logic        write_peak;
    logic        write_sustained;
    logic [14:0] target;

    assign sweep_read = running && (frame_index == 2'd0) && (cycle == 6'(CYCLE_SWEEP_READ));
    assign sweep_check = sweep_active && (cycle == 6'(CYCLE_SWEEP_CHECK));
    assign sweep_write = sweep_active && (cycle == 6'(CYCLE_SWEEP_WRITE));

    assign slot = slot_counter[descriptor_rdata.port];
    assign peak_distance = state_rdata.peak_tat - {slot, 4'b0};
    assign sustained_distance = state_rdata.sustained_tat - {slot, 4'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active    <= 1'b0;
            sweep_vc        <= '0;
            write_peak      <= 1'b0;
            write_sustained <= 1'b0;
            target          <= '0;
        end else begin
            if (sweep_read) begin
                sweep_active <= 1'b1;
            end else if (sweep_write) begin
                sweep_active <= 1'b0;
                sweep_vc     <= sweep_vc + 9'd1;
            end
            if (sweep_check) begin
                write_peak      <= &peak_distance[18:16];
                write_sustained <= &sustained_distance[18:16];
                target          <= slot;
            end
        end
    end

    assign descriptor_men = sweep_read;
    assign descriptor_addr = sweep_read ? sweep_vc : '0;

    always_comb begin
        state_men   = 1'b0;
        state_wen   = 1'b0;
        state_addr  = '0;
        state_wdata = '0;
        state_wmask = '0;
        if (sweep_read) begin
            state_men  = 1'b1;
            state_addr = sweep_vc;
        end else if (sweep_write && (write_peak || write_sustained)) begin
            state_men                 = 1'b1;
            state_wen                 = 1'b1;
            state_addr                = sweep_vc;
            state_wdata.peak_tat      = {target, 4'b0};
            state_wdata.sustained_tat = {target, 4'b0};
            state_wmask               = (write_peak ? MASK_PEAK_TAT : '0) | (write_sustained ? MASK_SUSTAINED_TAT : '0);
        end
    end

endmodule
