// Ring stop partition

module ring_stop #(
    parameter int OUTSTANDING_ENTRIES = 128
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic [95:0] ring_in_req,
    input  logic [31:0] ring_in_rsp,
    output logic [95:0] ring_out_req,
    output logic [31:0] ring_out_rsp,
    input  logic [95:0] feedthrough_in_req,
    input  logic [31:0] feedthrough_in_rsp,
    output logic [95:0] feedthrough_out_req,
    output logic [31:0] feedthrough_out_rsp,
    input  logic [1:0]  die_number,
    input  logic        ring_enable,
    input  logic [11:0] drain_cycles,
    output logic        out_of_reset,
    output logic        table_empty,
    output logic        draining,
    input  logic        inject_valid,
    output logic        inject_ready,
    input  logic [91:0] inject_data,
    output logic        completion_request_valid,
    output logic [6:0]  completion_request_entry,
    output logic [21:0] completion_request_data,
    input  logic        completion_grant,
    input  logic        completion_done_valid,
    input  logic [6:0]  completion_done_entry,
    output logic        snoop_valid,
    input  logic        snoop_ready,
    output logic [87:0] snoop_data,
    input  logic        partial_valid,
    output logic        partial_ready,
    input  logic [11:0] partial_data,
    output logic        event_injected,
    output logic        event_snoop_missed,
    output logic        event_partial_discarded,
    output logic        event_orphan,
    output logic        event_parity_error,
    output logic [1:0]  event_error_die,
    output logic [6:0]  event_error_entry,
    output logic        event_answer_lost,
    output logic [3:0]  event_lost_sequence
);

    // Tie off the scan outputs. The flow drives them when it stitches the chains.
    assign scan_out = '0;

    // Pipeline the reset twice more. The last stage is doubled so that the port
    // gating sees a light load and the copy takes the internal resets.
    logic reset_stage;
    logic internal_out_of_reset;

    always_ff @(posedge clk) begin
        reset_stage <= rst_n;
        out_of_reset <= reset_stage;
        internal_out_of_reset <= reset_stage;
    end

    // Register the feedthrough
    always_ff @(posedge clk) begin
        feedthrough_out_req <= feedthrough_in_req;
        feedthrough_out_rsp <= feedthrough_in_rsp;
    end

    // Capture R1 and the slot's settings
    logic [95:0]      r1_request;
    logic [31:0]      r1_response;
    logic             r1_enable;
    logic [1:0]       r1_die;
    logic [3:0][11:0] r1_search_tag;

    always_ff @(posedge clk) begin
        if (!internal_out_of_reset) begin
            r1_request <= '0;
            r1_response <= '0;
            r1_enable <= 1'b0;
            r1_die <= '0;
        end else begin
            r1_request <= ring_in_req;
            r1_response <= ring_in_rsp;
            r1_enable <= ring_enable;
            r1_die <= die_number;
        end
    end

    // Flag a completing own response as it enters R1. It is decoded a cycle
    // early so that the completion request leaves the partition from registers.
    logic       s3_own_removed;
    logic       s3_own_returned;
    logic [6:0] s3_entry;
    logic       next_complete_direct;
    logic       complete_direct;
    logic       window_lost;

    assign next_complete_direct = ring_in_rsp[31] && s3_own_removed && s3_own_returned;

    always_ff @(posedge clk) begin
        if (!internal_out_of_reset) begin
            complete_direct <= 1'b0;
        end else begin
            complete_direct <= next_complete_direct;
        end
    end

    // Copy the partial tag four times. Each copy drives a quarter of the search.
    always_ff @(posedge clk) begin
        r1_search_tag <= {4{ring_in_req[13:2]}};
    end

    // Classify the request in R1
    logic       r1_request_valid;
    logic [1:0] r1_request_die;
    logic       stop_active;
    logic       own_request;
    logic       foreign_request;
    logic       snoop_due;
    logic       passed_unsnooped;
    logic       own_in_flight;
    logic       own_returned;
    logic       orphan;
    logic [1:0] received_parity;
    logic       parity_error;

    assign r1_request_valid = r1_request[95];
    assign r1_request_die = r1_request[53:52];
    assign stop_active = r1_enable || !table_empty;
    assign own_request = r1_request_valid && (r1_request_die == r1_die) && stop_active;
    assign foreign_request = r1_request_valid && (r1_request_die != r1_die);
    assign snoop_due = foreign_request && r1_enable;
    assign own_returned = own_request && own_in_flight;
    assign orphan = own_request && !own_in_flight;

    // Retry every request that passes a disabled stop
    // Its agent is not snooped, so the request must not succeed, whatever die the flit names.
    assign passed_unsnooped = r1_request_valid && !r1_enable && !own_request;

    request_parity u_check_parity (
        .flit   (r1_request[92:0]),
        .parity (received_parity)
    );

    assign parity_error = r1_request_valid && (received_parity != r1_request[94:93]);

    // Inject into an empty slot
    logic             head_valid;
    logic [91:0]      head_data;
    logic [3:0][11:0] head_tag;
    logic             head_blocked;
    logic             allocation_ready;
    logic [6:0]       allocation_entry;
    logic             inject;
    logic [92:0]      injected_fields;
    logic [1:0]       injected_parity;
    logic [95:0]      injected_request;

    assign inject = internal_out_of_reset && r1_enable && !draining && !r1_request_valid && head_valid && !head_blocked
                  && allocation_ready;
    assign injected_fields = {allocation_entry, head_data[53:52], head_data[83:54], r1_die, head_data[51:0]};

    request_parity u_inject_parity (
        .flit   (injected_fields),
        .parity (injected_parity)
    );

    assign injected_request = {1'b1, injected_parity, injected_fields};

    // Handle the response in R1. It trails the request now in R4 by three slots.
    logic        s4_own_removed;
    logic        s4_injected;
    logic [6:0]  s4_entry;
    logic [7:0]  s4_tag;
    logic [1:0]  s4_die;
    logic        own_response;
    logic [31:0] started_response;

    assign own_response = r1_response[31] && s4_own_removed;
    assign started_response = {1'b1, s4_die, s4_entry, s4_tag, 14'd0};

    // Load R2
    logic [95:0] r2_request;
    logic [31:0] r2_response;
    logic        s2_own_removed;
    logic        s2_own_returned;
    logic        s2_injected;
    logic [6:0]  s2_entry;
    logic [7:0]  s2_tag;
    logic [1:0]  s2_die;
    logic        s2_snooped;
    logic        s2_unsnooped;
    logic [47:0] s2_own_line;

    always_ff @(posedge clk) begin
        if (inject) begin
            r2_request <= injected_request;
        end else if (own_request) begin
            r2_request <= '0;
        end else begin
            r2_request <= r1_request;
        end
        if (s4_injected) begin
            r2_response <= started_response;
        end else if (own_response) begin
            r2_response <= '0;
        end else begin
            r2_response <= r1_response;
        end
        s2_own_removed <= own_request;
        s2_own_returned <= own_returned;
        s2_injected <= inject;
        s2_entry <= inject ? allocation_entry : r1_request[92:86];
        s2_tag <= head_data[91:84];
        s2_die <= r1_die;
        s2_snooped <= snoop_due;
        s2_unsnooped <= passed_unsnooped;
        s2_own_line <= {r1_request[85:84], r1_request[45:0]};
    end

    // Shift through R3 and R4
    logic        verdict_conflict;
    logic [95:0] r3_request;
    logic [31:0] r3_response;
    logic        s3_injected;
    logic [7:0]  s3_tag;
    logic [1:0]  s3_die;
    logic        s3_snooped;
    logic        s3_unsnooped;
    logic        s3_conflict;
    logic [47:0] s3_own_line;
    logic [95:0] r4_request;
    logic [31:0] r4_response;
    logic        s4_snooped;
    logic        s4_unsnooped;
    logic        s4_conflict;
    logic        s4_window_lost;

    always_ff @(posedge clk) begin
        r3_request <= r2_request;
        r3_response <= r2_response;
        s3_own_removed <= s2_own_removed;
        s3_own_returned <= s2_own_returned;
        s3_injected <= s2_injected;
        s3_entry <= s2_entry;
        s3_tag <= s2_tag;
        s3_die <= s2_die;
        s3_snooped <= s2_snooped;
        s3_unsnooped <= s2_unsnooped;
        s3_conflict <= verdict_conflict;
        s3_own_line <= s2_own_line;
        r4_request <= r3_request;
        r4_response <= r3_response;
        s4_own_removed <= s3_own_removed;
        s4_injected <= s3_injected;
        s4_entry <= s3_entry;
        s4_tag <= s3_tag;
        s4_die <= s3_die;
        s4_snooped <= s3_snooped;
        s4_unsnooped <= s3_unsnooped;
        s4_conflict <= s3_conflict;
        s4_window_lost <= window_lost;
    end

    // Find whether the returned entry loses to a foreign request in the three
    // slots behind its own flit. The last of those verdicts comes after the
    // completion request, so the loss is found here from the own flit's line and
    // priority, which equal the entry's row. The die number is fixed while an
    // entry is live, so r1_die serves every slot.
    logic [2:0][95:0] trailing_request;
    logic [2:0]       trailing_wins;

    assign trailing_request = {ring_in_req, r1_request, r2_request};

    always_comb begin
        for (int slot = 0; slot < 3; slot++) begin
            trailing_wins[slot] = trailing_request[slot][95] && (trailing_request[slot][45:0] == s3_own_line[45:0])
                                && (((trailing_request[slot][85:84] > s3_own_line[47:46])
                                     && (trailing_request[slot][53:52] != r1_die))
                                    || ((trailing_request[slot][85:84] == s3_own_line[47:46])
                                        && (trailing_request[slot][53:52] < r1_die)));
        end
    end

    assign window_lost = |trailing_wins;

    // Judge the next request against the same line for the table. It reaches
    // the search in the cycle in which the own response is written, and the
    // table takes this compare in place of the row that it reads then.
    logic next_line_wins;
    logic line_wins;

    assign next_line_wins = (ring_in_req[45:0] == s3_own_line[45:0])
                          && ((s3_own_line[47:46] > ring_in_req[85:84])
                              || ((s3_own_line[47:46] == ring_in_req[85:84]) && (r1_die < ring_in_req[53:52])));

    always_ff @(posedge clk) begin
        line_wins <= next_line_wins;
    end

    // Delay the merge data by three slots
    logic [7:5]      delayed_snooped;
    logic [7:5]      delayed_unsnooped;
    logic [7:5]      delayed_conflict;
    logic [7:5][1:0] delayed_die;

    always_ff @(posedge clk) begin
        delayed_snooped <= {delayed_snooped[6:5], s4_snooped};
        delayed_unsnooped <= {delayed_unsnooped[6:5], s4_unsnooped};
        delayed_conflict <= {delayed_conflict[6:5], s4_conflict};
        delayed_die <= {delayed_die[6:5], s4_die};
    end

    // Merge and load R5
    logic        merge_answered;
    logic [7:0]  merge_answer;
    logic        merge_valid;
    logic        merged_answered;
    logic        merged_missed;
    logic [3:0]  die_select;
    logic [31:0] merged_bits;

    assign merge_valid = r4_response[31];
    assign merged_answered = delayed_snooped[7] && merge_answered;
    assign merged_missed = (delayed_snooped[7] && !merge_answered) || delayed_unsnooped[7];
    assign die_select = 4'(1) << delayed_die[7];
    assign merged_bits = {18'd0, delayed_conflict[7], merged_missed, die_select & {4{merged_answered}},
                          merge_answer & {8{merged_answered}}};

    always_ff @(posedge clk) begin
        if (!internal_out_of_reset) begin
            ring_out_req <= '0;
            ring_out_rsp <= '0;
        end else begin
            ring_out_req <= r4_request;
            ring_out_rsp <= r4_response | (merged_bits & {32{merge_valid}});
        end
    end

    // Register the counter events
    logic partial_discarded;

    always_ff @(posedge clk) begin
        if (!internal_out_of_reset) begin
            event_injected <= 1'b0;
            event_snoop_missed <= 1'b0;
            event_partial_discarded <= 1'b0;
            event_orphan <= 1'b0;
            event_parity_error <= 1'b0;
        end else begin
            event_injected <= inject;
            event_snoop_missed <= merge_valid && merged_missed;
            event_partial_discarded <= partial_discarded;
            event_orphan <= orphan;
            event_parity_error <= parity_error;
        end
    end

    always_ff @(posedge clk) begin
        event_error_die <= r1_request_die;
        event_error_entry <= r1_request[92:86];
    end

    logic             engine_read;
    logic [6:0]       engine_entry;
    logic             engine_read_issued;
    logic [1:0][21:0] stored_response;

    outstanding_table #(
        .ENTRIES (OUTSTANDING_ENTRIES)
    ) u_outstanding_table (
        .clk                (clk),
        .out_of_reset       (internal_out_of_reset),
        .scan_en            (scan_en),
        .search_valid       (foreign_request),
        .search_tag         (r1_search_tag),
        .compare_address    (r2_request[45:0]),
        .compare_priority   (r2_request[85:84]),
        .compare_die        (r2_request[53:52]),
        .stop_die           (s2_die),
        .verdict_conflict   (verdict_conflict),
        .own_entry          (r1_request[92:86]),
        .own_in_flight      (own_in_flight),
        .own_return         (own_returned),
        .head_tag           (head_tag),
        .head_address       (head_data[45:0]),
        .head_priority      (head_data[53:52]),
        .head_blocked       (head_blocked),
        .allocation_ready   (allocation_ready),
        .allocation_entry   (allocation_entry),
        .allocate           (inject),
        .response_write     (complete_direct),
        .response_entry     (s4_entry),
        .response_data      (r1_response[21:0] | {8'd0, s4_window_lost, 13'd0}),
        .response_retried   (r1_response[13] || r1_response[12] || s4_window_lost),
        .response_line_wins (line_wins),
        .engine_read        (engine_read),
        .engine_entry       (engine_entry),
        .engine_read_issued (engine_read_issued),
        .stored_response    (stored_response),
        .done_valid         (completion_done_valid),
        .done_entry         (completion_done_entry),
        .table_empty        (table_empty)
    );

    // Gate the port handshakes in reset
    logic engine_request_valid;
    logic queue_has_room;

    assign completion_request_valid = out_of_reset && engine_request_valid;
    assign inject_ready = out_of_reset && queue_has_room;
    assign partial_ready = out_of_reset;

    completion_engine #(
        .ENTRIES (OUTSTANDING_ENTRIES)
    ) u_completion_engine (
        .clk               (clk),
        .out_of_reset      (internal_out_of_reset),
        .direct_valid      (complete_direct),
        .next_direct_valid (next_complete_direct),
        .next_direct_entry (s3_entry),
        .next_direct_data  (ring_in_rsp[21:0] | {8'd0, window_lost, 13'd0}),
        .grant             (completion_grant),
        .done_valid        (completion_done_valid),
        .done_entry        (completion_done_entry),
        .table_read        (engine_read),
        .table_read_entry  (engine_entry),
        .table_read_issued (engine_read_issued),
        .table_read_data   (stored_response),
        .request_valid     (engine_request_valid),
        .request_entry     (completion_request_entry),
        .request_data      (completion_request_data)
    );

    injection_queue u_injection_queue (
        .clk          (clk),
        .out_of_reset (internal_out_of_reset),
        .scan_en      (scan_en),
        .push         (inject_valid && inject_ready),
        .has_room     (queue_has_room),
        .push_data    (inject_data),
        .pop          (inject),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_tag     (head_tag)
    );

    logic [15:0] owed;
    logic [15:0] transfer_select;
    logic [15:0] partial_select;
    logic [15:0] free_select;

    snoop_queue u_snoop_queue (
        .clk               (clk),
        .out_of_reset      (internal_out_of_reset),
        .copy_due          (snoop_due),
        .stage_request     ({ring_out_req[83:0], r4_request[83:0], r3_request[83:0], r2_request[83:0],
                             r1_request[83:0]}),
        .snoop_valid       (snoop_valid),
        .snoop_ready       (snoop_ready),
        .snoop_data        (snoop_data),
        .partial_transfer  (partial_valid && partial_ready),
        .partial_data      (partial_data),
        .partial_discarded (partial_discarded),
        .owed              (owed),
        .transfer_select   (transfer_select),
        .partial_select    (partial_select),
        .free_select       (free_select),
        .merge_answered    (merge_answered),
        .merge_answer      (merge_answer)
    );

    // Free the numbers of answers that never come
    answer_timeout u_answer_timeout (
        .clk                 (clk),
        .out_of_reset        (internal_out_of_reset),
        .owed                (owed),
        .transfer_select     (transfer_select),
        .partial_select      (partial_select),
        .free_select         (free_select),
        .event_answer_lost   (event_answer_lost),
        .event_lost_sequence (event_lost_sequence)
    );

    drain_control u_drain_control (
        .clk          (clk),
        .out_of_reset (internal_out_of_reset),
        .ring_enable  (ring_enable),
        .drain_cycles (drain_cycles),
        .draining     (draining)
    );

endmodule
