// AHB-Lite master and bus monitor

module ahb_master (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  // Inputs change this long after the edge, clear of the design's clock paths. The bench sets
  // it from the fabric period.
  real    drive_delay = 0.3;

  bit     data_phase;
  bit     error_first;
  int     reset_edges;
  longint start_cycle;
  longint end_cycle;
  int     transfers;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = 0;
    data_phase = 0;
    error_first = 0;
    reset_edges = 0;
    start_cycle = 0;
    end_cycle = 0;
    transfers = 0;
  end

  task automatic release_bus();
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
  endtask

  // One transfer, address phase from the next rising edge
  task automatic access(input bit [11:0] addr, input bit write, input bit [2:0] size,
                        input bit [31:0] wdata, input bit [1:0] trans,
                        output bit [31:0] rdata, output int result);
    rdata = 0;
    result = ABANDONED;
    @(posedge fab_clk);
    #(drive_delay);
    hsel = 1;
    htrans = trans;
    haddr = addr;
    hwrite = write;
    hsize = size;
    start_cycle = check_log::cycle;

    // Wait for the address phase to be taken
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        #(drive_delay);
        release_bus();
        end_cycle = check_log::cycle;
        return;
      end
      if (hreadyout)
        break;
    end
    #(drive_delay);
    release_bus();
    hwdata = write ? wdata : 32'($urandom());

    // Data phase
    forever begin
      @(posedge fab_clk);
      if (!fab_rst_n) begin
        end_cycle = check_log::cycle;
        return;
      end
      if (hreadyout) begin
        rdata = hrdata;
        result = hresp ? ERROR : OKAY;
        break;
      end
    end
    end_cycle = check_log::cycle;
    transfers++;
  endtask

  // Check the slave's response signals on every edge
  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      if (reset_edges >= 1 && (!hreadyout || hresp))
        check_log::error("ahb", "slave not idle OKAY while fab_rst_n is low");
      reset_edges++;
      data_phase <= 0;
      error_first <= 0;
    end else begin
      reset_edges = 0;
      if (data_phase) begin
        if (error_first) begin
          if (!(hreadyout && hresp))
            check_log::error("ahb", "ERROR response not completed in its second cycle");
          error_first <= 0;
          data_phase <= hsel && htrans[1];
        end else if (!hreadyout && hresp) begin
          error_first <= 1;
        end else if (hreadyout && hresp) begin
          check_log::error("ahb", "one-cycle ERROR response");
          data_phase <= hsel && htrans[1];
        end else if (hreadyout) begin
          data_phase <= hsel && htrans[1];
        end
      end else begin
        if (!hreadyout || hresp)
          check_log::error("ahb", "slave not ready OKAY outside a transfer");
        data_phase <= hsel && htrans[1] && hreadyout;
      end
    end
  end

endmodule
