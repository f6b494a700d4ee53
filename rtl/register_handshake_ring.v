// Register handshake, ring side

module register_handshake_ring (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        fabric_ready,
    input  logic        request,
    output logic        acknowledge,
    output logic        access_valid,
    input  logic        access_error,
    input  logic [15:0] access_read_data,
    output logic        response_error,
    output logic [15:0] response_data
);

    logic request_sync;

    sync_2ff u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_sync)
    );

    // Take one access for each rising request
    // No access is taken in a ring reset, so the response below keeps the value that the
    // slave may still take on an acknowledge that the reset has already cleared.
    assign access_valid = request_sync & ~acknowledge & fabric_ready & reset_n;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            acknowledge <= 1'b0;
        end else if (access_valid) begin
            acknowledge <= 1'b1;
        end else if (~request_sync | ~fabric_ready) begin
            acknowledge <= 1'b0;
        end
    end

    // Hold the response until the next access
    // The ring reset leaves it alone, because the slave reads it up to two fabric cycles
    // after the acknowledge has fallen.
    always_ff @(posedge clk) begin
        if (access_valid) begin
            response_error <= access_error;
            response_data <= access_read_data;
        end
    end

endmodule
