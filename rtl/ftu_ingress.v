// ----------------------------------------------------------------------------
// ftu_ingress.v  Descriptor FIFO from clk_io into the core
// ----------------------------------------------------------------------------

module ftu_ingress (
    input  wire         io_clk,
    input  wire         io_rst,
    input  wire         desc_valid,
    input  wire [767:0] desc_data,
    input  wire         core_ready,
    output wire         desc_ready,

    input  wire         core_clk,
    input  wire         core_rst,
    input  wire         read_allow,
    output wire         out_valid,
    output wire [379:0] out_desc,
    output wire         desc_read,
    output wire         empty
);

    localparam SLOT_BITS = 381;

    // Gray pointers that cross
    reg [3:0] write_gray;
    reg [3:0] read_gray;

    // ------------------------------------------------------------------------
    // Write side (io_clk)
    // ------------------------------------------------------------------------

    // The io side stays in reset until the core side of the crossing has
    // left its own reset, because the core pointers hold old values while
    // the core clock is stopped.
    wire core_up;
    wire io_hold;
    wire core_ready_io;
    wire [3:0] read_gray_io;

    ftu_sync u_core_up_sync (
        .clk (io_clk),
        .rst (io_rst),
        .d   (~core_rst),
        .q   (core_up)
    );

    assign io_hold = io_rst | ~core_up;

    ftu_sync u_core_ready_sync (
        .clk (io_clk),
        .rst (io_hold),
        .d   (core_ready),
        .q   (core_ready_io)
    );

    ftu_sync #(.WIDTH(4)) u_read_ptr_sync (
        .clk (io_clk),
        .rst (io_hold),
        .d   (read_gray),
        .q   (read_gray_io)
    );

    // Write pointer
    reg  [3:0] write_bin;
    reg        ready_reg;
    wire       write;
    wire [3:0] write_bin_next;
    wire [3:0] write_gray_next;
    wire [3:0] full_gray;
    wire       full_next;

    assign desc_ready      = ready_reg & ~io_rst;
    assign write           = desc_valid & desc_ready;
    assign write_bin_next  = write_bin + {3'b000, write};
    assign write_gray_next = write_bin_next ^ {1'b0, write_bin_next[3:1]};
    assign full_gray       = {~read_gray_io[3:2], read_gray_io[1:0]};
    assign full_next       = (write_gray_next == full_gray);

    always @(posedge io_clk) begin
        if (io_hold) begin
            write_bin  <= 4'd0;
            write_gray <= 4'd0;
            ready_reg  <= 1'b0;
        end
        else begin
            write_bin  <= write_bin_next;
            write_gray <= write_gray_next;
            ready_reg  <= core_ready_io & ~full_next;
        end
    end

    // Storage, one array a slot, reserved bits dropped
    reg [SLOT_BITS-1:0] memory_slot0 [0:7];
    reg [SLOT_BITS-1:0] memory_slot1 [0:7];

    always @(posedge io_clk) begin
        if (write) begin
            memory_slot0[write_bin[2:0]] <= {desc_data[383], desc_data[379:0]};
            memory_slot1[write_bin[2:0]] <= {desc_data[767], desc_data[763:384]};
        end
    end

    // ------------------------------------------------------------------------
    // Read side (core_clk)
    // ------------------------------------------------------------------------

    wire [3:0] write_gray_core;

    ftu_sync #(.WIDTH(4)) u_write_ptr_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (write_gray),
        .q   (write_gray_core)
    );

    reg  [3:0]           read_bin;
    reg                  slot1_pending;
    reg                  valid_reg;
    reg  [379:0]         desc_reg;
    wire [SLOT_BITS-1:0] read_slot0;
    wire [SLOT_BITS-1:0] read_slot1;
    wire                 present0;
    wire                 present1;
    wire                 available;
    wire                 start_word;
    wire                 take;
    wire                 take_slot1;
    wire                 advance;
    wire                 split;
    wire [3:0]           read_bin_next;

    assign read_slot0 = memory_slot0[read_bin[2:0]];
    assign read_slot1 = memory_slot1[read_bin[2:0]];
    assign present0   = read_slot0[SLOT_BITS-1];
    assign present1   = read_slot1[SLOT_BITS-1];
    assign available  = (read_gray != write_gray_core);

    // Slot selection, slot 0 first
    assign start_word = read_allow & ~slot1_pending & available;
    assign take       = (read_allow & slot1_pending) | (start_word & (present0 | present1));
    assign take_slot1 = slot1_pending | ~present0;
    assign split      = start_word & present0 & present1;
    assign advance    = (read_allow & slot1_pending) | (start_word & ~(present0 & present1));

    assign read_bin_next = read_bin + {3'b000, advance};

    always @(posedge core_clk) begin
        if (core_rst) begin
            read_bin      <= 4'd0;
            read_gray     <= 4'd0;
            slot1_pending <= 1'b0;
            valid_reg     <= 1'b0;
        end
        else begin
            read_bin      <= read_bin_next;
            read_gray     <= read_bin_next ^ {1'b0, read_bin_next[3:1]};
            slot1_pending <= split | (slot1_pending & ~read_allow);
            valid_reg     <= take;
        end
    end

    // The descriptor register loads without the reset term, so that a reset
    // asserted close to an edge cannot leave it half loaded under a valid.
    always @(posedge core_clk) begin
        if (take) begin
            if (take_slot1)
                desc_reg <= read_slot1[SLOT_BITS-2:0];
            else
                desc_reg <= read_slot0[SLOT_BITS-2:0];
        end
    end

    assign out_valid = valid_reg;
    assign out_desc  = desc_reg;
    assign desc_read = valid_reg;
    assign empty     = ~available & ~slot1_pending & ~valid_reg;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    wire full_now;

    assign full_now = (write_gray == full_gray);

    assert property (@(posedge io_clk) disable iff (io_hold)
        write |-> !full_now);

    assert property (@(posedge io_clk) disable iff (io_hold)
        $countones(write_gray ^ $past(write_gray)) <= 1);

    assert property (@(posedge core_clk) disable iff (core_rst)
        advance & ~slot1_pending |-> available);

    assert property (@(posedge core_clk) disable iff (core_rst)
        $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
