// Answer time-out logic of the ECO

// The patch's new registers and its joins to the released top, as one module
// that the ECO synthesizes alone. Inputs ending in _qn come from the released
// registers' inverted outputs. The joins take the D input of each register
// or the partition pin that the patch changes and give its new input. They
// are the kit's cells by name, one to a pin, so synthesis cannot spread a
// join over several gates.
module answer_timeout_logic (
    input  logic            ring_clk,
    input  logic            ring_reset_qn,
    input  logic            request_sync_qn,
    input  logic            acknowledge_qn,
    input  logic            fabric_ready_qn,
    input  logic            access_write_qn,
    input  logic [9:0]      access_address_qn,
    input  logic            access_write_data_qn,
    input  logic [3:0]      out_of_reset,
    input  logic [3:0]      snoop_valid,
    input  logic [3:0]      snoop_ready,
    input  logic [3:0][3:0] snoop_sequence,
    input  logic [3:0]      agent_partial_valid,
    input  logic [3:0][3:0] agent_partial_sequence,
    input  logic [3:0]      partial_ready,
    output logic [3:0]      agent_partial_ready,
    output logic [3:0]      partition_partial_valid,
    output logic [3:0][3:0] partition_partial_sequence,
    input  logic [15:0]     response_next,
    output logic [15:0]     response_next_joined,
    input  logic [3:0]      discarded_next,
    output logic [3:0]      discarded_next_masked
);

    logic             ring_reset_n;
    logic             access_valid;
    logic             access_write;
    logic [9:0]       access_address;
    logic             access_clear;
    logic             timeout_tick;
    logic [3:0]       discard_masked;
    logic [3:0][15:0] timeout_read_data;
    logic [3:0]       free_now;
    logic [3:0]       free_idle;
    logic [3:0]       free_owed;
    logic [3:0][3:0]  free_sequence;
    logic [15:0]      timeout_read_any;
    logic [3:0]       discard_kept;

    // Restore the released registers' values
    assign ring_reset_n = ~ring_reset_qn;
    assign access_valid = ~request_sync_qn & acknowledge_qn & ~fabric_ready_qn;
    assign access_write = ~access_write_qn;
    assign access_address = ~access_address_qn;
    assign access_clear = ~access_write_data_qn;

    timeout_tick u_timeout_tick (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .tick    (timeout_tick)
    );

    answer_timeout #(
        .RING (0)
    ) u_answer_timeout0 (
        .clk                        (ring_clk),
        .reset_n                    (ring_reset_n),
        .out_of_reset               (out_of_reset[0]),
        .tick                       (timeout_tick),
        .snoop_valid                (snoop_valid[0]),
        .snoop_ready                (snoop_ready[0]),
        .snoop_sequence             (snoop_sequence[0]),
        .agent_partial_valid        (agent_partial_valid[0]),
        .agent_partial_sequence     (agent_partial_sequence[0]),
        .partial_ready              (partial_ready[0]),
        .agent_partial_ready        (agent_partial_ready[0]),
        .partition_partial_valid    (partition_partial_valid[0]),
        .partition_partial_sequence (partition_partial_sequence[0]),
        .free_now                   (free_now[0]),
        .free_idle                  (free_idle[0]),
        .free_owed                  (free_owed[0]),
        .free_sequence              (free_sequence[0]),
        .discard_masked             (discard_masked[0]),
        .access_valid               (access_valid),
        .access_write               (access_write),
        .access_address             (access_address),
        .access_clear               (access_clear),
        .read_data                  (timeout_read_data[0])
    );

    answer_timeout #(
        .RING (1)
    ) u_answer_timeout1 (
        .clk                        (ring_clk),
        .reset_n                    (ring_reset_n),
        .out_of_reset               (out_of_reset[1]),
        .tick                       (timeout_tick),
        .snoop_valid                (snoop_valid[1]),
        .snoop_ready                (snoop_ready[1]),
        .snoop_sequence             (snoop_sequence[1]),
        .agent_partial_valid        (agent_partial_valid[1]),
        .agent_partial_sequence     (agent_partial_sequence[1]),
        .partial_ready              (partial_ready[1]),
        .agent_partial_ready        (agent_partial_ready[1]),
        .partition_partial_valid    (partition_partial_valid[1]),
        .partition_partial_sequence (partition_partial_sequence[1]),
        .free_now                   (free_now[1]),
        .free_idle                  (free_idle[1]),
        .free_owed                  (free_owed[1]),
        .free_sequence              (free_sequence[1]),
        .discard_masked             (discard_masked[1]),
        .access_valid               (access_valid),
        .access_write               (access_write),
        .access_address             (access_address),
        .access_clear               (access_clear),
        .read_data                  (timeout_read_data[1])
    );

    answer_timeout #(
        .RING (2)
    ) u_answer_timeout2 (
        .clk                        (ring_clk),
        .reset_n                    (ring_reset_n),
        .out_of_reset               (out_of_reset[2]),
        .tick                       (timeout_tick),
        .snoop_valid                (snoop_valid[2]),
        .snoop_ready                (snoop_ready[2]),
        .snoop_sequence             (snoop_sequence[2]),
        .agent_partial_valid        (agent_partial_valid[2]),
        .agent_partial_sequence     (agent_partial_sequence[2]),
        .partial_ready              (partial_ready[2]),
        .agent_partial_ready        (agent_partial_ready[2]),
        .partition_partial_valid    (partition_partial_valid[2]),
        .partition_partial_sequence (partition_partial_sequence[2]),
        .free_now                   (free_now[2]),
        .free_idle                  (free_idle[2]),
        .free_owed                  (free_owed[2]),
        .free_sequence              (free_sequence[2]),
        .discard_masked             (discard_masked[2]),
        .access_valid               (access_valid),
        .access_write               (access_write),
        .access_address             (access_address),
        .access_clear               (access_clear),
        .read_data                  (timeout_read_data[2])
    );

    answer_timeout #(
        .RING (3)
    ) u_answer_timeout3 (
        .clk                        (ring_clk),
        .reset_n                    (ring_reset_n),
        .out_of_reset               (out_of_reset[3]),
        .tick                       (timeout_tick),
        .snoop_valid                (snoop_valid[3]),
        .snoop_ready                (snoop_ready[3]),
        .snoop_sequence             (snoop_sequence[3]),
        .agent_partial_valid        (agent_partial_valid[3]),
        .agent_partial_sequence     (agent_partial_sequence[3]),
        .partial_ready              (partial_ready[3]),
        .agent_partial_ready        (agent_partial_ready[3]),
        .partition_partial_valid    (partition_partial_valid[3]),
        .partition_partial_sequence (partition_partial_sequence[3]),
        .free_now                   (free_now[3]),
        .free_idle                  (free_idle[3]),
        .free_owed                  (free_owed[3]),
        .free_sequence              (free_sequence[3]),
        .discard_masked             (discard_masked[3]),
        .access_valid               (access_valid),
        .access_write               (access_write),
        .access_address             (access_address),
        .access_clear               (access_clear),
        .read_data                  (timeout_read_data[3])
    );

    // Join each released pin through one cell of its own
    // Each join is a single cell that the ECO places beside the released pin
    // that it drives, so the released path gains one gate and no wire.
    assign timeout_read_any = timeout_read_data[0] | timeout_read_data[1] | timeout_read_data[2]
                            | timeout_read_data[3];
    assign discard_kept = ~discard_masked;

    for (genvar ring = 0; ring < 4; ring++) begin : gen_join
        AO22x2_ASAP7_75t_SL u_valid_join (
            .A1 (free_now[ring]),
            .A2 (free_owed[ring]),
            .B1 (free_idle[ring]),
            .B2 (agent_partial_valid[ring]),
            .Y  (partition_partial_valid[ring])
        );

        for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_bit
            AO22x2_ASAP7_75t_SL u_sequence_join (
                .A1 (free_now[ring]),
                .A2 (free_sequence[ring][bit_index]),
                .B1 (free_idle[ring]),
                .B2 (agent_partial_sequence[ring][bit_index]),
                .Y  (partition_partial_sequence[ring][bit_index])
            );
        end

        AND2x2_ASAP7_75t_R u_discard_join (
            .A (discarded_next[ring]),
            .B (discard_kept[ring]),
            .Y (discarded_next_masked[ring])
        );
    end

    for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_read_join
        OR2x2_ASAP7_75t_R u_read_join (
            .A (response_next[bit_index]),
            .B (timeout_read_any[bit_index]),
            .Y (response_next_joined[bit_index])
        );
    end

endmodule
