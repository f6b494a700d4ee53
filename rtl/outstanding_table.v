// Outstanding-line table

module outstanding_table #(
    parameter int ENTRIES = 128
) (
    input  logic             clk,
    input  logic             out_of_reset,
    input  logic             scan_en,
    input  logic             search_valid,
    input  logic [3:0][11:0] search_tag,
    input  logic [45:0]      compare_address,
    input  logic [1:0]       compare_priority,
    input  logic [1:0]       compare_die,
    input  logic [1:0]       stop_die,
    output logic             verdict_conflict,
    input  logic [6:0]       own_entry,
    output logic             own_in_flight,
    input  logic             own_return,
    input  logic [3:0][11:0] head_tag,
    input  logic [45:0]      head_address,
    input  logic [1:0]       head_priority,
    output logic             head_blocked,
    output logic             allocation_ready,
    output logic [6:0]       allocation_entry,
    input  logic             allocate,
    input  logic             response_write,
    input  logic [6:0]       response_entry,
    input  logic [21:0]      response_data,
    input  logic             response_retried,
    input  logic             response_line_wins,
    input  logic             engine_read,
    input  logic [6:0]       engine_entry,
    output logic             engine_read_issued,
    output logic [1:0][21:0] stored_response,
    input  logic             done_valid,
    input  logic [6:0]       done_entry,
    output logic             table_empty
);

    localparam int UPPER_ROWS = ENTRIES - 64;
    localparam int UPPER_INDEX_WIDTH = $clog2(UPPER_ROWS);

    logic [ENTRIES-1:0]       entry_valid;
    logic [ENTRIES-1:0]       entry_in_flight;
    logic [ENTRIES-1:0]       entry_waiting;
    logic [ENTRIES-1:0]       entry_searchable;
    logic [ENTRIES-1:0][11:0] entry_tag;

    // Search the partial tags for the foreign request and for the injection head.
    // Each quarter of the entries compares with its own copy of either tag.
    logic [ENTRIES-1:0] search_hit;
    logic [ENTRIES-1:0] head_match;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            search_hit[entry] = entry_searchable[entry] && (entry_tag[entry] == search_tag[entry * 4 / ENTRIES]);
            head_match[entry] = entry_valid[entry] && (entry_tag[entry] == head_tag[entry * 4 / ENTRIES]);
        end
    end

    assign head_blocked = |head_match;

    // Encode the single hit into bank and row
    logic [1:0] bank_hit;
    logic       hit_by_priority;
    logic [5:0] hit_row;

    assign bank_hit[0] = search_valid && |search_hit[63:0];
    assign bank_hit[1] = search_valid && |search_hit[ENTRIES-1:64];
    assign hit_by_priority = search_valid && |(search_hit & (entry_in_flight | entry_waiting));

    always_comb begin
        hit_row = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            hit_row = hit_row | ({6{search_hit[entry]}} & 6'(entry));
        end
    end

    // Share the read ports, search first
    logic [1:0]       read_enable;
    logic [1:0][5:0]  read_address;
    logic [1:0][63:0] read_data;

    assign engine_read_issued = engine_read && !bank_hit[engine_entry[6]];

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            read_enable[bank] = bank_hit[bank] || (engine_read_issued && (engine_entry[6] == 1'(bank)));
            read_address[bank] = bank_hit[bank] ? hit_row : engine_entry[5:0];
            stored_response[bank] = read_data[bank][21:0];
        end
    end

    // Find a search of the row that the own response writes at the same edge.
    // The register file returns no defined data then.
    logic [ENTRIES-1:0] response_hit;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            response_hit[entry] = search_hit[entry] && response_write && (response_entry == 7'(entry));
        end
    end

    // Register the hit for the full compare
    logic compare_hit;
    logic compare_by_priority;
    logic compare_collides;
    logic compare_line_wins;
    logic compare_bank;

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            compare_hit <= 1'b0;
            compare_by_priority <= 1'b0;
            compare_collides <= 1'b0;
        end else begin
            compare_hit <= |bank_hit;
            compare_by_priority <= hit_by_priority;
            compare_collides <= search_valid && |response_hit;
        end
    end

    always_ff @(posedge clk) begin
        compare_bank <= bank_hit[1];
        compare_line_wins <= response_line_wins;
    end

    // Judge the foreign request. An entry in flight or waiting for its own
    // response is compared by line and priority. A search that collides with
    // the response write takes the compare that the stop made against the own
    // flit's line, which equals the entry's row, and never the read data.
    logic [47:0] compare_row;
    logic        address_match;
    logic [1:0]  entry_priority;
    logic        entry_wins;
    logic        row_verdict;

    assign compare_row = read_data[compare_bank][47:0];
    assign address_match = compare_row[45:0] == compare_address;
    assign entry_priority = compare_row[47:46];
    assign entry_wins = (entry_priority > compare_priority)
                      || ((entry_priority == compare_priority) && (stop_die < compare_die));
    assign row_verdict = !compare_by_priority || (address_match && entry_wins);
    assign verdict_conflict = compare_hit && (compare_collides ? compare_line_wins : row_verdict);

    // Choose the bank for a new entry. A bank that takes a response write in
    // this cycle has no write port left for the allocation.
    logic [1:0]      free_valid;
    logic [1:0][5:0] free_row;
    logic [1:0]      bank_writeback;
    logic [1:0]      bank_usable;
    logic [1:0]      bank_allocate;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_writeback[bank] = response_write && (response_entry[6] == 1'(bank));
            bank_usable[bank] = free_valid[bank] && !bank_writeback[bank];
        end
    end

    assign allocation_ready = |bank_usable;
    assign allocation_entry = bank_usable[0] ? {1'b0, free_row[0]} : {1'b1, free_row[1]};
    assign bank_allocate[0] = allocate && bank_usable[0];
    assign bank_allocate[1] = allocate && !bank_usable[0];

    // Find the next free row of each bank. The row taken in this cycle is left
    // out, so the choice is ready without a search behind the allocation.
    logic [63:0]                  lower_free;
    logic [63:0]                  lower_taken;
    logic [UPPER_ROWS-1:0]        upper_free;
    logic [UPPER_ROWS-1:0]        upper_taken;
    logic [1:0]                   first_found;
    logic [1:0][5:0]              first_row;
    logic [1:0]                   other_found;
    logic [1:0][5:0]              other_row;
    logic [5:0]                   lower_first_index;
    logic [5:0]                   lower_other_index;
    logic [UPPER_INDEX_WIDTH-1:0] upper_first_index;
    logic [UPPER_INDEX_WIDTH-1:0] upper_other_index;

    assign lower_free = ~entry_valid[63:0];
    assign upper_free = ~entry_valid[ENTRIES-1:64];
    assign lower_taken = 64'(1) << free_row[0];
    assign upper_taken = UPPER_ROWS'(1) << free_row[1];

    find_first_set #(
        .WIDTH (64)
    ) u_lower_first (
        .bits  (lower_free),
        .found (first_found[0]),
        .index (lower_first_index)
    );

    find_first_set #(
        .WIDTH (64)
    ) u_lower_other (
        .bits  (lower_free & ~lower_taken),
        .found (other_found[0]),
        .index (lower_other_index)
    );

    find_first_set #(
        .WIDTH (UPPER_ROWS)
    ) u_upper_first (
        .bits  (upper_free),
        .found (first_found[1]),
        .index (upper_first_index)
    );

    find_first_set #(
        .WIDTH (UPPER_ROWS)
    ) u_upper_other (
        .bits  (upper_free & ~upper_taken),
        .found (other_found[1]),
        .index (upper_other_index)
    );

    assign first_row[0] = lower_first_index;
    assign other_row[0] = lower_other_index;
    assign first_row[1] = 6'(upper_first_index);
    assign other_row[1] = 6'(upper_other_index);

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            free_valid <= '0;
        end else begin
            for (int bank = 0; bank < 2; bank++) begin
                free_valid[bank] <= bank_allocate[bank] ? other_found[bank] : first_found[bank];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            free_row[bank] <= bank_allocate[bank] ? other_row[bank] : first_row[bank];
        end
    end

    // Write a new row or a response
    logic [1:0]       write_enable;
    logic [1:0][5:0]  write_address;
    logic [1:0][63:0] write_data;

    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            write_enable[bank] = bank_allocate[bank] || bank_writeback[bank];
            write_address[bank] = bank_writeback[bank] ? response_entry[5:0] : free_row[bank];
            write_data[bank] = {16'd0, head_priority, head_address[45:22],
                                bank_writeback[bank] ? response_data : head_address[21:0]};
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        sram_2p_64x64 u_sram (
            .clk           (clk),
            .scan_en       (scan_en),
            .read_enable   (read_enable[bank]),
            .read_address  (read_address[bank]),
            .read_data     (read_data[bank]),
            .write_enable  (write_enable[bank]),
            .write_address (write_address[bank]),
            .write_data    (write_data[bank])
        );
    end

    // Update the entry states
    logic [ENTRIES-1:0] entry_allocate;
    logic [ENTRIES-1:0] entry_return;
    logic [ENTRIES-1:0] entry_response;
    logic [ENTRIES-1:0] entry_retried;
    logic [ENTRIES-1:0] entry_done;

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            entry_allocate[entry] = bank_allocate[entry / 64] && (free_row[entry / 64] == 6'(entry));
            entry_return[entry] = own_return && (own_entry == 7'(entry));
            entry_response[entry] = response_write && (response_entry == 7'(entry));
            entry_retried[entry] = entry_response[entry] && response_retried;
            entry_done[entry] = done_valid && (done_entry == 7'(entry));
        end
    end

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            entry_valid <= '0;
            entry_in_flight <= '0;
            entry_waiting <= '0;
            entry_searchable <= '0;
        end else begin
            entry_valid <= entry_allocate | (entry_valid & ~entry_done);
            entry_in_flight <= entry_allocate | (entry_in_flight & ~entry_return & ~entry_done);
            entry_waiting <= entry_return | (entry_waiting & ~entry_response & ~entry_done);
            entry_searchable <= entry_allocate | (entry_searchable & ~entry_retried & ~entry_done);
        end
    end

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (entry_allocate[entry]) begin
                entry_tag[entry] <= head_tag[0];
            end
        end
    end

    // Look up the own flit's entry
    assign own_in_flight = (32'(own_entry) < ENTRIES) && entry_in_flight[own_entry];

    always_ff @(posedge clk) begin
        if (!out_of_reset) begin
            table_empty <= 1'b1;
        end else begin
            table_empty <= ~|entry_valid;
        end
    end

endmodule
