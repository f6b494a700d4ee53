// Simulation model of the 32x46 register file

module fakeregfile_32x46 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [4:0]  raddr_in,
    output logic [45:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [4:0]  waddr_in,
    input  logic [45:0] wdata_in,
    input  logic [45:0] wmask_in
);

    logic [45:0] memory [0:31];

    // Last edge of each port, to find one row read and written at one edge
    realtime    read_time;
    realtime    write_time;
    logic [4:0] read_row;
    logic [4:0] write_row;
    bit         read_seen;
    bit         write_seen;
    int         collisions;

    initial begin
        read_seen = 1'b0;
        write_seen = 1'b0;
        collisions = 0;
    end

    // Read the row, holding the output between reads. The macro promises
    // nothing for a row that is written at the same edge, so that read and
    // an unknown address give X.
    always @(posedge rclk) begin
        if (ren_in) begin
            if ($isunknown(raddr_in)) begin
                rdata_out <= 'x;
            end else if (write_seen && write_time == $realtime && write_row == raddr_in) begin
                rdata_out <= 'x;
                collisions = collisions + 1;
                $display("%m: row %0d read at the edge that writes it, %0d so far", raddr_in, collisions);
            end else begin
                rdata_out <= memory[raddr_in];
            end
            read_seen = 1'b1;
            read_time = $realtime;
            read_row = raddr_in;
        end
    end

    // Write the masked bits, and spoil a read of the same row at this edge
    always @(posedge wclk) begin
        if (wen_in) begin
            if (read_seen && read_time == $realtime && read_row == waddr_in) begin
                rdata_out <= 'x;
                collisions = collisions + 1;
                $display("%m: row %0d read at the edge that writes it, %0d so far", waddr_in, collisions);
            end
            if ($isunknown(waddr_in)) begin
                for (int row = 0; row <= 31; row++) begin
                    memory[row] <= 'x;
                end
            end else begin
                memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            end
            write_seen = 1'b1;
            write_time = $realtime;
            write_row = waddr_in;
        end
    end

endmodule
