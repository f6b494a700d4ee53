// Lost-answer registers of one ring

module answer_registers #(
    parameter int RING = 0
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        event_answer_lost,
    input  logic [3:0]  event_lost_sequence,
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [9:0]  access_address,
    input  logic        access_clear,
    output logic [15:0] read_data
);

    logic        select_count;
    logic        select_capture;
    logic        capture_clear;
    logic [15:0] lost_count;
    logic        capture_valid;
    logic [3:0]  capture_sequence;

    assign select_count = access_address == 10'(10'h060 + 8 * RING);
    assign select_capture = access_address == 10'(10'h061 + 8 * RING);
    assign capture_clear = access_valid && access_write && select_capture && access_clear;

    // Count the freed numbers
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lost_count <= 16'd0;
        end else begin
            lost_count <= lost_count + 16'(event_answer_lost);
        end
    end

    // Capture the first freed number. A freeing in the clearing cycle is
    // kept, because the capture wins over the clear.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            capture_valid <= 1'b0;
            capture_sequence <= 4'd0;
        end else if (event_answer_lost && (!capture_valid || capture_clear)) begin
            capture_valid <= 1'b1;
            capture_sequence <= event_lost_sequence;
        end else if (capture_clear) begin
            capture_valid <= 1'b0;
            capture_sequence <= 4'd0;
        end
    end

    // Read only in an access, so that the register file's data can be ORed with it
    always_comb begin
        read_data = 16'd0;
        if (access_valid && select_count) begin
            read_data = lost_count;
        end
        if (access_valid && select_capture) begin
            read_data = {11'd0, capture_sequence, capture_valid};
        end
    end

endmodule
