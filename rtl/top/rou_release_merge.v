// Four-to-one release merge onto the release port
//
// A round-robin arbiter moves one queue head per cycle into the selection register, which reads the
// descriptor in the next cycle if its bank is free and the output register and two-entry skid can
// hold every read in flight, so rel_ready is never needed before a read. The descriptor lands a
// cycle later with the handles and merged fields in the output register, or in the skid while the
// port is stalled. The parent is freed in its slice's map one edge after its descriptor is
// captured.
module rou_release_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   head_valid,
    input  wire [31:0]  head_parent,
    input  wire [511:0] head_handles,
    input  wire [87:0]  head_info,
    output wire [3:0]   pop,
    input  wire [3:0]   buffer_full,
    input  wire [3:0]   write_bank,
    output wire         read_valid,
    output wire [9:0]   read_tag,
    input  wire [127:0] read_data,
    output reg          rel_valid,
    input  wire         rel_ready,
    output reg  [255:0] rel_data,
    output reg  [21:0]  rel_info,
    output reg  [3:0]   free_valid,
    output reg  [7:0]   free_parent,
    output reg          release_accept
);

    localparam WIDTH = 278;

    integer i;

    // Branch gate. With no queue head waiting, nothing selected, in flight, stored or on the port,
    // and no free or accept pulse to clear, every register holds.
    wire gated_clk;
    wire clock_enable;

    rou_clock_gate u_branch_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    reg             flight_valid;
    reg [1:0]       flight_slice;
    reg [7:0]       flight_parent;
    reg [127:0]     flight_handles;
    reg [21:0]      flight_info;
    reg [1:0]       skid_count;
    reg             skid_read;
    reg             skid_write;
    reg [WIDTH-1:0] skid_entry0;
    reg [WIDTH-1:0] skid_entry1;

    // Room for one more read: output, skid and the read in flight
    wire [1:0] held = {1'b0, rel_valid} + {1'b0, flight_valid};
    wire       room = ({1'b0, held} + {1'b0, skid_count}) <= 3'd2;

    // Descriptor read from the selection register
    reg         selected_valid;
    reg [1:0]   selected_slice;
    reg [7:0]   selected_parent;
    reg [127:0] selected_handles;
    reg [21:0]  selected_info;

    // A full buffer that meets another write for its bank must drain, so the read waits
    wire [3:0] bank_blocked = buffer_full & write_bank;
    wire       read_go = selected_valid & room & ~bank_blocked[selected_parent[1:0]];
    wire       selected_open = ~selected_valid | read_go;

    assign read_valid = read_go;
    assign read_tag = {selected_slice, selected_parent};

    // Pick a queue head for the selection register. Heads whose bank may have a full write buffer
    // in the next cycle go last, because a write arriving then would refuse the read and leave a
    // gap on the release port. The buffer is taken to fill whenever the selection register holds a
    // read for its bank, which keeps this cycle's read decision out of the pick.
    wire [3:0] selected_bank = selected_valid ? (4'd1 << selected_parent[1:0]) : 4'd0;
    wire [3:0] bank_held = (selected_bank & (buffer_full | write_bank)) | (~selected_bank & buffer_full & write_bank);
    wire [3:0] preferred;

    genvar s;

    generate
        for (s = 0; s < 4; s = s + 1) begin : eligible
            assign preferred[s] = head_valid[s] & ~bank_held[head_parent[8 * s +: 2]];
        end
    endgenerate

    wire [3:0] request = (|preferred ? preferred : head_valid) & {4{selected_open}};
    wire [3:0] grant;
    wire       granted = |grant;

    rou_rr_arbiter #(
        .WIDTH (4)
    ) u_arbiter (
        .clk     (gated_clk),
        .rst_n   (rst_n),
        .request (request),
        .advance (granted),
        .grant   (grant)
    );

    assign pop = grant;

    reg [1:0]   grant_slice;
    reg [7:0]   grant_parent;
    reg [127:0] grant_handles;
    reg [21:0]  grant_info;

    always @(*) begin
        grant_slice = 2'd0;
        grant_parent = 8'd0;
        grant_handles = 128'd0;
        grant_info = 22'd0;
        for (i = 0; i < 4; i = i + 1) begin
            if (grant[i]) begin
                grant_slice = grant_slice | i[1:0];
                grant_parent = grant_parent | head_parent[8 * i +: 8];
                grant_handles = grant_handles | head_handles[128 * i +: 128];
                grant_info = grant_info | head_info[22 * i +: 22];
            end
        end
    end

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            selected_valid <= 1'b0;
        end else if (selected_open) begin
            selected_valid <= granted;
        end
    end

    always @(posedge gated_clk) begin
        if (granted) begin
            selected_slice <= grant_slice;
            selected_parent <= grant_parent;
            selected_handles <= grant_handles;
            selected_info <= grant_info;
        end
    end

    // Read in flight
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            flight_valid <= 1'b0;
        end else begin
            flight_valid <= read_go;
        end
    end

    always @(posedge gated_clk) begin
        if (read_go) begin
            flight_slice <= selected_slice;
            flight_parent <= selected_parent;
            flight_handles <= selected_handles;
            flight_info <= selected_info;
        end
    end

    wire [WIDTH-1:0] landing = {flight_info, flight_handles, read_data};

    // Output register and skid
    wire drain = rel_valid & rel_ready;
    wire output_load = ~rel_valid | drain;
    wire skid_used = skid_count != 2'd0;
    wire skid_pop = output_load & skid_used;
    wire landing_to_skid = flight_valid & ~(output_load & ~skid_used);

    always @(posedge gated_clk) begin
        if (!rst_n) begin
            rel_valid <= 1'b0;
            skid_count <= 2'd0;
            skid_read <= 1'b0;
            skid_write <= 1'b0;
        end else begin
            if (output_load) begin
                rel_valid <= skid_used | flight_valid;
            end
            skid_count <= skid_count + {1'b0, landing_to_skid} - {1'b0, skid_pop};
            if (skid_pop) begin
                skid_read <= ~skid_read;
            end
            if (landing_to_skid) begin
                skid_write <= ~skid_write;
            end
        end
    end

    wire [WIDTH-1:0] skid_head = skid_read ? skid_entry1 : skid_entry0;

    always @(posedge gated_clk) begin
        if (skid_pop) begin
            {rel_info, rel_data} <= skid_head;
        end else if (output_load & flight_valid) begin
            {rel_info, rel_data} <= landing;
        end
    end

    // Every landing is also written into the free skid entry, which keeps rel_ready off these
    // enables. Only the pointer decides whether the entry counts.
    always @(posedge gated_clk) begin
        if (flight_valid & ~skid_write) begin
            skid_entry0 <= landing;
        end
        if (flight_valid & skid_write) begin
            skid_entry1 <= landing;
        end
    end

    assign clock_enable = ~rst_n | test_mode | (|head_valid) | selected_valid | flight_valid | rel_valid |
                          skid_used | (|free_valid) | release_accept;

    // Parent back to its free map, and the accepted release
    always @(posedge gated_clk) begin
        if (!rst_n) begin
            free_valid <= 4'd0;
            release_accept <= 1'b0;
        end else begin
            free_valid <= flight_valid ? (4'd1 << flight_slice) : 4'd0;
            release_accept <= drain;
        end
    end

    always @(posedge gated_clk) begin
        if (flight_valid) begin
            free_parent <= flight_parent;
        end
    end

endmodule
