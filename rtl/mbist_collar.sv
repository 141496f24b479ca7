// BIST collar beside one macro. It registers the broadcast bus onto the
// macro's BIST pins and compares the functional capture register two cycles
// after each BIST read, so only the 13-bit bus crosses the die.
module mbist_collar #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [12:0]      bist_bus,
    input  logic             bist_clear,
    input  logic [WIDTH-1:0] rdata,

    output logic             bist_men,
    output logic             bist_wen,
    output logic             bist_ren,
    output logic [8:0]       bist_addr,
    output logic [WIDTH-1:0] bist_din,
    output logic             bist_fail
);

    logic       pattern;
    logic [1:0] expect_valid;
    logic [1:0] expect_data;
    logic       mismatch;

    // bus fields: {data, ren, wen, men, addr}
    // Every collar holds the same values, and synthesis would merge them into
    // one set of flops that drives all twelve macros across the die, so the
    // registers are kept.
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_addr <= '0;
            bist_men  <= 1'b0;
            bist_wen  <= 1'b0;
            bist_ren  <= 1'b0;
            pattern   <= 1'b0;
        end else begin
            bist_addr <= bist_bus[8:0];
            bist_men  <= bist_bus[9];
            bist_wen  <= bist_bus[10];
            bist_ren  <= bist_bus[11];
            pattern   <= bist_bus[12];
        end
    end

    assign bist_din = {WIDTH{pattern}};

    // expected read data, aligned with the capture register
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expect_valid <= '0;
            expect_data  <= '0;
        end else begin
            expect_valid <= {expect_valid[0], bist_men & bist_ren & ~bist_wen};
            expect_data  <= {expect_data[0], pattern};
        end
    end

    assign mismatch = expect_valid[1] & (rdata != {WIDTH{expect_data[1]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail <= 1'b0;
        end else if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
