// ----------------------------------------------------------------------------
// ftu_egress.v  Export FIFO from the core onto clk_io
// ----------------------------------------------------------------------------

module ftu_egress (
    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         core_rst_late,
    input  wire         beat_valid,
    input  wire [511:0] beat_data,
    output wire         beat_ready,

    input  wire         io_clk,
    input  wire         io_rst,
    input  wire         exp_ready,
    output wire         exp_valid,
    output wire [511:0] exp_data
);

    // Gray pointers that cross
    reg [3:0] write_gray;
    reg [3:0] read_gray;

    // ------------------------------------------------------------------------
    // Write side (core_clk)
    // ------------------------------------------------------------------------

    wire [3:0] read_gray_core;

    ftu_sync #(.WIDTH(4)) u_read_ptr_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (read_gray),
        .q   (read_gray_core)
    );

    reg  [3:0] write_bin;
    wire       full;
    wire       write;
    wire [3:0] write_bin_next;

    // The pointers take the reset as it asserts, together with the io side
    // (Interface Specification, section 12). The handshake with the export,
    // which stays out of this reset, and the storage write take the copy
    // whose assertion is synchronized to the core clock, so that the export
    // sees one view of it: a beat handed over while the pointers are already
    // in reset is lost with the FIFO.
    assign full           = (write_gray == {~read_gray_core[3:2], read_gray_core[1:0]});
    assign beat_ready     = ~core_rst_late & ~full;
    assign write          = beat_valid & beat_ready;
    assign write_bin_next = write_bin + {3'b000, write};

    always @(posedge core_clk) begin
        if (core_rst) begin
            write_bin  <= 4'd0;
            write_gray <= 4'd0;
        end
        else begin
            write_bin  <= write_bin_next;
            write_gray <= write_bin_next ^ {1'b0, write_bin_next[3:1]};
        end
    end

    // Storage
    reg [511:0] memory [0:7];

    always @(posedge core_clk) begin
        if (write)
            memory[write_bin[2:0]] <= beat_data;
    end

    // ------------------------------------------------------------------------
    // Read side (io_clk)
    // ------------------------------------------------------------------------

    // The io side stays in reset until the core side of the crossing has
    // left its own reset, because the core pointers hold old values while
    // the core clock is stopped.
    wire       core_up;
    wire       io_hold;
    wire [3:0] write_gray_io;

    ftu_sync u_core_up_sync (
        .clk (io_clk),
        .rst (io_rst),
        .d   (~core_rst),
        .q   (core_up)
    );

    assign io_hold = io_rst | ~core_up;

    ftu_sync #(.WIDTH(4)) u_write_ptr_sync (
        .clk (io_clk),
        .rst (io_hold),
        .d   (write_gray),
        .q   (write_gray_io)
    );

    // Output register, loaded when empty or taken
    reg  [3:0]   read_bin;
    reg          valid_reg;
    reg  [511:0] data_reg;
    wire         available;
    wire         load;
    wire [3:0]   read_bin_next;

    assign available     = (read_gray != write_gray_io);
    assign load          = available & (~valid_reg | exp_ready);
    assign read_bin_next = read_bin + {3'b000, load};

    always @(posedge io_clk) begin
        if (io_hold) begin
            read_bin  <= 4'd0;
            read_gray <= 4'd0;
            valid_reg <= 1'b0;
        end
        else begin
            read_bin  <= read_bin_next;
            read_gray <= read_bin_next ^ {1'b0, read_bin_next[3:1]};
            valid_reg <= load | (valid_reg & ~exp_ready);
        end
    end

    always @(posedge io_clk) begin
        if (load)
            data_reg <= memory[read_bin[2:0]];
    end

    assign exp_valid = valid_reg & ~io_rst;
    assign exp_data  = data_reg;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    assert property (@(posedge core_clk) disable iff (core_rst)
        $countones(write_gray ^ $past(write_gray)) <= 1);

    assert property (@(posedge io_clk) disable iff (io_hold)
        load |-> available);

    assert property (@(posedge io_clk) disable iff (io_hold)
        $countones(read_gray ^ $past(read_gray)) <= 1);

    assert property (@(posedge io_clk) disable iff (io_hold)
        exp_valid & ~exp_ready |=> valid_reg & $stable(exp_data));

endmodule
