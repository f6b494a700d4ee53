// Chambal-RSB top level

module chambal_rsb (
    input  logic        ring_clk,
    input  logic        fab_clk,
    input  logic        ring_rst_n,
    input  logic        fab_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [18:0] scan_in,
    output logic [18:0] scan_out,
    input  logic [95:0] ring0_in_req,
    input  logic [31:0] ring0_in_rsp,
    output logic [95:0] ring0_out_req,
    output logic [31:0] ring0_out_rsp,
    input  logic [95:0] ring1_in_req,
    input  logic [31:0] ring1_in_rsp,
    output logic [95:0] ring1_out_req,
    output logic [31:0] ring1_out_rsp,
    input  logic [95:0] ring2_in_req,
    input  logic [31:0] ring2_in_rsp,
    output logic [95:0] ring2_out_req,
    output logic [31:0] ring2_out_rsp,
    input  logic [95:0] ring3_in_req,
    input  logic [31:0] ring3_in_rsp,
    output logic [95:0] ring3_out_req,
    output logic [31:0] ring3_out_rsp,
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [91:0] req_data,
    output logic        snoop0_valid,
    input  logic        snoop0_ready,
    output logic [87:0] snoop0_data,
    input  logic        partial0_valid,
    output logic        partial0_ready,
    input  logic [11:0] partial0_data,
    output logic        snoop1_valid,
    input  logic        snoop1_ready,
    output logic [87:0] snoop1_data,
    input  logic        partial1_valid,
    output logic        partial1_ready,
    input  logic [11:0] partial1_data,
    output logic        snoop2_valid,
    input  logic        snoop2_ready,
    output logic [87:0] snoop2_data,
    input  logic        partial2_valid,
    output logic        partial2_ready,
    input  logic [11:0] partial2_data,
    output logic        snoop3_valid,
    input  logic        snoop3_ready,
    output logic [87:0] snoop3_data,
    input  logic        partial3_valid,
    output logic        partial3_ready,
    input  logic [11:0] partial3_data,
    output logic        completion_valid,
    input  logic        completion_ready,
    output logic [39:0] completion_data,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp
);

    logic             partition_reset_n;
    logic             ring_reset_n;
    logic             ports_ready;
    logic             fabric_reset_n;
    logic             ring_ready_on_fab_clk;
    logic             fabric_ready_on_ring_clk;
    logic [3:0]       partition_out_of_reset;
    logic [3:0]       table_empty;
    logic [3:0]       draining;
    logic [1:0]       die_number;
    logic [3:0]       ring_enable;
    logic [11:0]      drain_cycles;
    logic [3:0]       inject_valid;
    logic [3:0]       inject_ready;
    logic [91:0]      inject_data;
    logic             context_write_enable;
    logic [7:0]       context_write_tag;
    logic [17:0]      context_write_data;
    logic             context_read_enable;
    logic [7:0]       context_read_tag;
    logic [17:0]      context_read_data;
    logic [3:0]       completion_request_valid;
    logic [3:0][6:0]  completion_request_entry;
    logic [3:0][21:0] completion_request_data;
    logic [3:0]       completion_grant;
    logic [3:0]       completion_done_valid;
    logic [6:0]       completion_done_entry;
    logic [3:0]       completion_done_retried;
    logic [3:0]       event_injected;
    logic [3:0]       event_snoop_missed;
    logic [3:0]       event_partial_discarded;
    logic [3:0]       event_orphan;
    logic [3:0]       event_parity_error;
    logic [3:0][1:0]  event_error_die;
    logic [3:0][6:0]  event_error_entry;
    logic [3:0]       event_answer_lost;
    logic [3:0][3:0]  event_lost_sequence;
    logic [3:0][15:0] lost_read_data;
    logic [15:0]      register_file_read_data;
    logic             access_request;
    logic             access_write;
    logic [9:0]       access_address;
    logic [11:0]      access_write_data;
    logic             access_done;
    logic             access_error;
    logic             register_request;
    logic             register_acknowledge;
    logic             register_access_valid;
    logic [15:0]      register_read_data;
    logic             register_error;
    logic [15:0]      response_data;
    logic             response_error;
    logic [95:0]      ring0_channel_req;
    logic [31:0]      ring0_channel_rsp;
    logic [95:0]      ring1_channel_req;
    logic [31:0]      ring1_channel_rsp;
    logic [95:0]      ring2_channel_req;
    logic [31:0]      ring2_channel_rsp;
    logic [95:0]      ring3_channel_req;
    logic [31:0]      ring3_channel_rsp;

    // Tie off the top's own chains, which the flow stitches
    assign scan_out[18:16] = 3'b000;

    // Synchronize and pipeline the resets
    reset_control u_reset_control (
        .ring_clk                 (ring_clk),
        .fab_clk                  (fab_clk),
        .test_mode                (test_mode),
        .ring_rst_n               (ring_rst_n),
        .fab_rst_n                (fab_rst_n),
        .partition_out_of_reset   (partition_out_of_reset),
        .partition_reset_n        (partition_reset_n),
        .ring_reset_n             (ring_reset_n),
        .ports_ready              (ports_ready),
        .fabric_reset_n           (fabric_reset_n),
        .ring_ready_on_fab_clk    (ring_ready_on_fab_clk),
        .fabric_ready_on_ring_clk (fabric_ready_on_ring_clk)
    );

    // Steer local requests to their rings
    request_steering u_request_steering (
        .clk                  (ring_clk),
        .reset_n              (ring_reset_n),
        .ports_ready          (ports_ready),
        .req_valid            (req_valid),
        .req_ready            (req_ready),
        .req_data             (req_data),
        .inject_valid         (inject_valid),
        .inject_ready         (inject_ready),
        .inject_data          (inject_data),
        .context_write_enable (context_write_enable),
        .context_write_tag    (context_write_tag),
        .context_write_data   (context_write_data)
    );

    // Keep each tag's context until its completion
    context_table u_context_table (
        .clk          (ring_clk),
        .scan_en      (scan_en),
        .write_enable (context_write_enable),
        .write_tag    (context_write_tag),
        .write_data   (context_write_data),
        .read_enable  (context_read_enable),
        .read_tag     (context_read_tag),
        .read_data    (context_read_data)
    );

    // Merge the rings' completions
    completion_merge u_completion_merge (
        .clk                 (ring_clk),
        .reset_n             (ring_reset_n),
        .request_valid       (completion_request_valid),
        .request_entry       (completion_request_entry),
        .request_data        (completion_request_data),
        .grant               (completion_grant),
        .context_read_enable (context_read_enable),
        .context_read_tag    (context_read_tag),
        .context_read_data   (context_read_data),
        .completion_valid    (completion_valid),
        .completion_ready    (completion_ready),
        .completion_data     (completion_data),
        .done_valid          (completion_done_valid),
        .done_entry          (completion_done_entry),
        .done_retried        (completion_done_retried)
    );

    // Serve AHB-Lite on the fabric clock
    ahb_slave u_ahb_slave (
        .clk               (fab_clk),
        .reset_n           (fabric_reset_n),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ring_ready        (ring_ready_on_fab_clk),
        .access_request    (access_request),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_error      (access_error),
        .access_read_data  (response_data)
    );

    // Cross to the ring domain with a four-phase handshake
    register_handshake_fabric u_register_handshake_fabric (
        .clk            (fab_clk),
        .reset_n        (fabric_reset_n),
        .ring_ready     (ring_ready_on_fab_clk),
        .access_request (access_request),
        .access_done    (access_done),
        .access_error   (access_error),
        .request        (register_request),
        .acknowledge    (register_acknowledge),
        .response_error (response_error)
    );

    register_handshake_ring u_register_handshake_ring (
        .clk              (ring_clk),
        .reset_n          (ring_reset_n),
        .fabric_ready     (fabric_ready_on_ring_clk),
        .request          (register_request),
        .acknowledge      (register_acknowledge),
        .access_valid     (register_access_valid),
        .access_error     (register_error),
        .access_read_data (register_read_data),
        .response_error   (response_error),
        .response_data    (response_data)
    );

    // Hold the configuration and the counters
    register_file u_register_file (
        .clk                     (ring_clk),
        .reset_n                 (ring_reset_n),
        .access_valid            (register_access_valid),
        .access_write            (access_write),
        .access_address          (access_address),
        .access_write_data       (access_write_data),
        .access_read_data        (register_file_read_data),
        .access_error            (register_error),
        .die_number              (die_number),
        .ring_enable             (ring_enable),
        .drain_cycles            (drain_cycles),
        .table_empty             (table_empty),
        .draining                (draining),
        .event_injected          (event_injected),
        .event_snoop_missed      (event_snoop_missed),
        .event_partial_discarded (event_partial_discarded),
        .event_orphan            (event_orphan),
        .event_parity_error      (event_parity_error),
        .event_error_die         (event_error_die),
        .event_error_entry       (event_error_entry),
        .completed               (completion_done_valid),
        .retried                 (completion_done_retried)
    );

    // Count the answers that the partitions time out
    for (genvar ring = 0; ring < 4; ring++) begin : gen_lost
        answer_registers #(
            .RING (ring)
        ) u_answer_registers (
            .clk                 (ring_clk),
            .reset_n             (ring_reset_n),
            .event_answer_lost   (event_answer_lost[ring]),
            .event_lost_sequence (event_lost_sequence[ring]),
            .access_valid        (register_access_valid),
            .access_write        (access_write),
            .access_address      (access_address),
            .access_clear        (access_write_data[0]),
            .read_data           (lost_read_data[ring])
        );
    end

    assign register_read_data = register_file_read_data | lost_read_data[0] | lost_read_data[1] | lost_read_data[2]
                              | lost_read_data[3];

    // Place one stop on each ring
    // Each ring crosses both partitions of its row and passes the feedthrough register of the
    // partition that does not serve it, so the top only joins ports across the channel.
    ring_stop u_ring_stop0 (
        .clk                      (ring_clk),
        .rst_n                    (partition_reset_n),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .scan_in                  (scan_in[3:0]),
        .scan_out                 (scan_out[3:0]),
        .ring_in_req              (ring0_in_req),
        .ring_in_rsp              (ring0_in_rsp),
        .ring_out_req             (ring0_channel_req),
        .ring_out_rsp             (ring0_channel_rsp),
        .feedthrough_in_req       (ring1_in_req),
        .feedthrough_in_rsp       (ring1_in_rsp),
        .feedthrough_out_req      (ring1_channel_req),
        .feedthrough_out_rsp      (ring1_channel_rsp),
        .die_number               (die_number),
        .ring_enable              (ring_enable[0]),
        .drain_cycles             (drain_cycles),
        .out_of_reset             (partition_out_of_reset[0]),
        .table_empty              (table_empty[0]),
        .draining                 (draining[0]),
        .inject_valid             (inject_valid[0]),
        .inject_ready             (inject_ready[0]),
        .inject_data              (inject_data),
        .completion_request_valid (completion_request_valid[0]),
        .completion_request_entry (completion_request_entry[0]),
        .completion_request_data  (completion_request_data[0]),
        .completion_grant         (completion_grant[0]),
        .completion_done_valid    (completion_done_valid[0]),
        .completion_done_entry    (completion_done_entry),
        .snoop_valid              (snoop0_valid),
        .snoop_ready              (snoop0_ready),
        .snoop_data               (snoop0_data),
        .partial_valid            (partial0_valid),
        .partial_ready            (partial0_ready),
        .partial_data             (partial0_data),
        .event_injected           (event_injected[0]),
        .event_snoop_missed       (event_snoop_missed[0]),
        .event_partial_discarded  (event_partial_discarded[0]),
        .event_orphan             (event_orphan[0]),
        .event_parity_error       (event_parity_error[0]),
        .event_error_die          (event_error_die[0]),
        .event_error_entry        (event_error_entry[0]),
        .event_answer_lost        (event_answer_lost[0]),
        .event_lost_sequence      (event_lost_sequence[0])
    );

    ring_stop u_ring_stop1 (
        .clk                      (ring_clk),
        .rst_n                    (partition_reset_n),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .scan_in                  (scan_in[7:4]),
        .scan_out                 (scan_out[7:4]),
        .ring_in_req              (ring1_channel_req),
        .ring_in_rsp              (ring1_channel_rsp),
        .ring_out_req             (ring1_out_req),
        .ring_out_rsp             (ring1_out_rsp),
        .feedthrough_in_req       (ring0_channel_req),
        .feedthrough_in_rsp       (ring0_channel_rsp),
        .feedthrough_out_req      (ring0_out_req),
        .feedthrough_out_rsp      (ring0_out_rsp),
        .die_number               (die_number),
        .ring_enable              (ring_enable[1]),
        .drain_cycles             (drain_cycles),
        .out_of_reset             (partition_out_of_reset[1]),
        .table_empty              (table_empty[1]),
        .draining                 (draining[1]),
        .inject_valid             (inject_valid[1]),
        .inject_ready             (inject_ready[1]),
        .inject_data              (inject_data),
        .completion_request_valid (completion_request_valid[1]),
        .completion_request_entry (completion_request_entry[1]),
        .completion_request_data  (completion_request_data[1]),
        .completion_grant         (completion_grant[1]),
        .completion_done_valid    (completion_done_valid[1]),
        .completion_done_entry    (completion_done_entry),
        .snoop_valid              (snoop1_valid),
        .snoop_ready              (snoop1_ready),
        .snoop_data               (snoop1_data),
        .partial_valid            (partial1_valid),
        .partial_ready            (partial1_ready),
        .partial_data             (partial1_data),
        .event_injected           (event_injected[1]),
        .event_snoop_missed       (event_snoop_missed[1]),
        .event_partial_discarded  (event_partial_discarded[1]),
        .event_orphan             (event_orphan[1]),
        .event_parity_error       (event_parity_error[1]),
        .event_error_die          (event_error_die[1]),
        .event_error_entry        (event_error_entry[1]),
        .event_answer_lost        (event_answer_lost[1]),
        .event_lost_sequence      (event_lost_sequence[1])
    );

    ring_stop u_ring_stop2 (
        .clk                      (ring_clk),
        .rst_n                    (partition_reset_n),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .scan_in                  (scan_in[11:8]),
        .scan_out                 (scan_out[11:8]),
        .ring_in_req              (ring2_in_req),
        .ring_in_rsp              (ring2_in_rsp),
        .ring_out_req             (ring2_channel_req),
        .ring_out_rsp             (ring2_channel_rsp),
        .feedthrough_in_req       (ring3_in_req),
        .feedthrough_in_rsp       (ring3_in_rsp),
        .feedthrough_out_req      (ring3_channel_req),
        .feedthrough_out_rsp      (ring3_channel_rsp),
        .die_number               (die_number),
        .ring_enable              (ring_enable[2]),
        .drain_cycles             (drain_cycles),
        .out_of_reset             (partition_out_of_reset[2]),
        .table_empty              (table_empty[2]),
        .draining                 (draining[2]),
        .inject_valid             (inject_valid[2]),
        .inject_ready             (inject_ready[2]),
        .inject_data              (inject_data),
        .completion_request_valid (completion_request_valid[2]),
        .completion_request_entry (completion_request_entry[2]),
        .completion_request_data  (completion_request_data[2]),
        .completion_grant         (completion_grant[2]),
        .completion_done_valid    (completion_done_valid[2]),
        .completion_done_entry    (completion_done_entry),
        .snoop_valid              (snoop2_valid),
        .snoop_ready              (snoop2_ready),
        .snoop_data               (snoop2_data),
        .partial_valid            (partial2_valid),
        .partial_ready            (partial2_ready),
        .partial_data             (partial2_data),
        .event_injected           (event_injected[2]),
        .event_snoop_missed       (event_snoop_missed[2]),
        .event_partial_discarded  (event_partial_discarded[2]),
        .event_orphan             (event_orphan[2]),
        .event_parity_error       (event_parity_error[2]),
        .event_error_die          (event_error_die[2]),
        .event_error_entry        (event_error_entry[2]),
        .event_answer_lost        (event_answer_lost[2]),
        .event_lost_sequence      (event_lost_sequence[2])
    );

    ring_stop u_ring_stop3 (
        .clk                      (ring_clk),
        .rst_n                    (partition_reset_n),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .scan_in                  (scan_in[15:12]),
        .scan_out                 (scan_out[15:12]),
        .ring_in_req              (ring3_channel_req),
        .ring_in_rsp              (ring3_channel_rsp),
        .ring_out_req             (ring3_out_req),
        .ring_out_rsp             (ring3_out_rsp),
        .feedthrough_in_req       (ring2_channel_req),
        .feedthrough_in_rsp       (ring2_channel_rsp),
        .feedthrough_out_req      (ring2_out_req),
        .feedthrough_out_rsp      (ring2_out_rsp),
        .die_number               (die_number),
        .ring_enable              (ring_enable[3]),
        .drain_cycles             (drain_cycles),
        .out_of_reset             (partition_out_of_reset[3]),
        .table_empty              (table_empty[3]),
        .draining                 (draining[3]),
        .inject_valid             (inject_valid[3]),
        .inject_ready             (inject_ready[3]),
        .inject_data              (inject_data),
        .completion_request_valid (completion_request_valid[3]),
        .completion_request_entry (completion_request_entry[3]),
        .completion_request_data  (completion_request_data[3]),
        .completion_grant         (completion_grant[3]),
        .completion_done_valid    (completion_done_valid[3]),
        .completion_done_entry    (completion_done_entry),
        .snoop_valid              (snoop3_valid),
        .snoop_ready              (snoop3_ready),
        .snoop_data               (snoop3_data),
        .partial_valid            (partial3_valid),
        .partial_ready            (partial3_ready),
        .partial_data             (partial3_data),
        .event_injected           (event_injected[3]),
        .event_snoop_missed       (event_snoop_missed[3]),
        .event_partial_discarded  (event_partial_discarded[3]),
        .event_orphan             (event_orphan[3]),
        .event_parity_error       (event_parity_error[3]),
        .event_error_die          (event_error_die[3]),
        .event_error_entry        (event_error_entry[3]),
        .event_answer_lost        (event_answer_lost[3]),
        .event_lost_sequence      (event_lost_sequence[3])
    );



endmodule
