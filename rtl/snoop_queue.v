// Snoop queue

module snoop_queue (
    input  logic             clk,
    input  logic             out_of_reset,
    input  logic             copy_due,
    input  logic [5:1][83:0] stage_request,
    output logic             snoop_valid,
    input  logic             snoop_ready,
    output logic [87:0]      snoop_data,
    input  logic             partial_transfer,
    input  logic [11:0]      partial_data,
    output logic             partial_discarded,
    output logic [15:0]      owed,
    output logic [15:0]      transfer_select,
    output logic [15:0]      partial_select,
    input  logic [15:0]      free_select,
    output logic             merge_answered,
    output logic [7:0]       merge_answer
);

    logic [7:2]       stage_copied;
    logic [7:2][3:0]  stage_sequence;
    logic [5:2]       stage_waiting;
    logic [3:0]       next_sequence;
    logic [15:0]      window_open;
    logic [15:0]      held;
    logic [15:0][7:0] held_answer;

    // Count the copies in the queue, the presented one included
    logic [2:0] queued;
    logic       queue_full;

    assign queued = 3'(snoop_valid) + 3'(stage_waiting[2]) + 3'(stage_waiting[3]) + 3'(stage_waiting[4])
                  + 3'(stage_waiting[5]);
    assign queue_full = queued >= 3'd4;

    // Make a copy under a free sequence number. A copy that waits at the port
    // for a whole lap of numbers still holds its own.
    logic [3:0] presented_sequence;
    logic       sequence_busy;
    logic       copy_made;

    assign presented_sequence = snoop_data[87:84];
    assign sequence_busy = owed[next_sequence] || held[next_sequence]
                         || (snoop_valid && (presented_sequence == next_sequence));
    assign copy_made = copy_due && !queue_full && !sequence_busy;

    // Present the oldest waiting copy when the output register frees up. The
    // agent's ready only enables the load, so it stays off the data select.
    logic            output_free;
    logic            output_load;
    logic [5:1]      candidate;
    logic [5:1][3:0] candidate_sequence;
    logic [5:1]      older_waiting;
    logic [5:1]      oldest;
    logic [4:1]      take;
    logic [87:0]     presented_next;

    assign output_free = !snoop_valid || snoop_ready;
    assign candidate = {stage_waiting, copy_made};
    assign candidate_sequence = {stage_sequence[5:2], next_sequence};
    assign older_waiting = {1'b0, candidate[5], |candidate[5:4], |candidate[5:3], |candidate[5:2]};
    assign oldest = candidate & ~older_waiting;
    assign output_load = output_free && |candidate;
    assign take = oldest[4:1] & {4{output_free}};

    always_comb begin
        presented_next = '0;
        for (int stage = 1; stage <= 5; stage++) begin
            presented_next = presented_next | ({88{oldest[stage]}} & {candidate_sequence[stage], stage_request[stage]});
        end
    end

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            snoop_valid <= 1'b0;
        end else if (output_free) begin
            snoop_valid <= |candidate;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            snoop_data <= presented_next;
        end
    end

    // Follow each slot's copy down the pipeline. A copy still waiting when its
    // request leaves R5 would be presented after its window, so it is dropped.
    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            stage_copied <= '0;
            stage_waiting <= '0;
            next_sequence <= '0;
        end else begin
            stage_copied <= {stage_copied[6:2], copy_made};
            stage_waiting <= {stage_waiting[4:2] & ~take[4:2], copy_made && !take[1]};
            next_sequence <= next_sequence + 4'(copy_made);
        end
    end

    always_ff @(posedge clk) begin
        stage_sequence <= {stage_sequence[6:2], next_sequence};
    end

    // Judge each partial response by its sequence number. The decision is made
    // for every number in parallel to keep the input path short.
    logic        snoop_transfer;
    logic [3:0]  partial_sequence;
    logic [15:0] copy_select;
    logic [15:0] window_close;
    logic [15:0] merge_select;
    logic [15:0] answer_accepted;

    assign snoop_transfer = snoop_valid && snoop_ready;
    assign partial_sequence = partial_data[11:8];

    always_comb begin
        for (int number = 0; number < 16; number++) begin
            transfer_select[number] = snoop_transfer && (presented_sequence == 4'(number));
            partial_select[number] = partial_transfer && (partial_sequence == 4'(number));
            copy_select[number] = copy_made && (next_sequence == 4'(number));
            window_close[number] = stage_copied[6] && (stage_sequence[6] == 4'(number));
            merge_select[number] = stage_copied[7] && (stage_sequence[7] == 4'(number));
            answer_accepted[number] = partial_select[number] && (owed[number] || transfer_select[number])
                                    && window_open[number];
        end
    end

    assign partial_discarded = partial_transfer && !(|answer_accepted);

    // Open the window at the copy and close it when the slot reaches cycle 6.
    // Hold an answer in time until the slot's merge in cycle 7. The time-out
    // frees a lost number by clearing its owed bit.
    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            owed <= '0;
            window_open <= '0;
            held <= '0;
        end else begin
            owed <= (owed | transfer_select) & ~partial_select & ~free_select;
            window_open <= (window_open | copy_select) & ~window_close;
            held <= (held | answer_accepted) & ~merge_select;
        end
    end

    always_ff @(posedge clk) begin
        for (int number = 0; number < 16; number++) begin
            if (answer_accepted[number]) begin
                held_answer[number] <= partial_data[7:0];
            end
        end
    end

    // Look up the answer for the response in R4
    assign merge_answered = stage_copied[7] && held[stage_sequence[7]];
    assign merge_answer = held_answer[stage_sequence[7]];

endmodule
