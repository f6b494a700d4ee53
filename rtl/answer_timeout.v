// Answer time-out

module answer_timeout (
    input  logic        clk,
    input  logic        out_of_reset,
    input  logic [15:0] owed,
    input  logic [15:0] transfer_select,
    input  logic [15:0] partial_select,
    output logic [15:0] free_select,
    output logic        event_answer_lost,
    output logic [3:0]  event_lost_sequence
);

    // Tick once every 128 cycles
    logic [6:0] count;
    logic       tick;

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            count <= 7'd0;
        end else begin
            count <= count + 7'd1;
        end
    end

    assign tick = &count;

    // Age each owed number by the tick. A number is lost at the third tick
    // after its copy was taken, 257 to 384 cycles later.
    logic [15:0][1:0] age;
    logic [15:0]      lost;

    always_comb begin
        for (int number = 0; number < 16; number++) begin
            lost[number] = owed[number] && (age[number] == 2'd3);
        end
    end

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            age <= '0;
        end else begin
            for (int number = 0; number < 16; number++) begin
                if (transfer_select[number]) begin
                    age[number] <= 2'd0;
                end else if (tick && owed[number] && (age[number] != 2'd3)) begin
                    age[number] <= age[number] + 2'd1;
                end
            end
        end
    end

    // Choose the next freeing a cycle ahead, the lowest lost number first
    logic        free_now;
    logic [3:0]  free_sequence;
    logic        free_next;
    logic [3:0]  free_next_sequence;

    find_first_set #(
        .WIDTH (16)
    ) u_lost_first (
        .bits  (lost & ~free_select),
        .found (free_next),
        .index (free_next_sequence)
    );

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            free_now <= 1'b0;
            free_sequence <= 4'd0;
        end else begin
            free_now <= free_next;
            free_sequence <= free_next_sequence;
        end
    end

    always_comb begin
        for (int number = 0; number < 16; number++) begin
            free_select[number] = free_now && (free_sequence == 4'(number));
        end
    end

    // Count the freeing only if the number is still owed. An answer with the
    // number in the same cycle wins and is discarded as late. The queue's
    // decoded selects keep the answer pins' load as it was.
    logic freed;

    assign freed = |(owed & free_select & ~partial_select);

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            event_answer_lost <= 1'b0;
            event_lost_sequence <= 4'd0;
        end else begin
            event_answer_lost <= freed;
            event_lost_sequence <= free_sequence;
        end
    end

endmodule
