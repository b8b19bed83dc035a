// Neighbour stores: the above row in eight SRAMs, the left column, the above-left diagonals and
// the corner register, with the STORE and SEED engines that write them. Spatial units are kept
// as 78 bits (MVs and mode bits 14, 13 and 11:0), because the gather rebuilds col, bit 15 and
// the distances of a spatial lane. The above-left entries are written through four buses, one
// for each entry index mod 4, so that STORE ranges and SEED groups share one write path.
module mvp_nbr_store (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   scan_en,
    input  logic [2:0]             ctu_log2,
    input  logic [10:0]            pic_width,
    input  logic [31:0][7:0]       distance,

    // operations in decode and at issue
    input  logic                   store_prepare,
    input  logic                   seed_prepare,
    input  logic                   store_issue,
    input  logic                   seed_issue,
    input  mvp_pkg::lane_t         store_lane,
    input  mvp_pkg::rec_t          rec,
    output logic                   busy,

    // above-row reads of the gather
    input  logic [3:0]             above_rd_ce,
    input  logic [3:0][7:0]        above_rd_addr,
    output logic [3:0][63:0]       above_mv,
    output logic [3:0][13:0]       above_mode,

    // left-column reads of the gather, one per lane
    input  logic [3:0]             left_rd_en,
    input  logic [3:0][4:0]        left_rd_row,
    output logic [3:0][77:0]       left_rd_unit,

    // above-left read of the gather
    input  logic                   diag_rd_en,
    input  logic [5:0]             diag_rd_index,
    output logic [77:0]            diag_rd_unit,

    // scratch writes of STORE
    output logic                   scratch_wen,
    output logic [6:0]             scratch_waddr,
    output logic [95:0]            scratch_wdata
);

    localparam int UNIT_BITS = 78;
    localparam int AVAIL_BIT = 77;

    typedef enum logic [1:0] {
        SCR_IDLE,
        SCR_COMP,
        SCR_OUTER3,
        SCR_OUTER5
    } scr_phase_t;

    // CTU size in units
    logic [5:0] ctu_size;

    always_comb begin
        case (ctu_log2)
            3'd2: ctu_size = 6'd4;
            3'd3: ctu_size = 6'd8;
            3'd4: ctu_size = 6'd16;
            default: ctu_size = 6'd32;
        endcase
    end

    // ---------------------------------------------------------------------------------------
    // STORE issue registers

    logic                 store_first;
    logic                 store_busy;
    logic [63:0]          store_mv;
    logic [15:0]          store_mode;
    logic                 store_intra;
    logic [4:0]           store_x;
    logic [4:0]           store_y;
    logic [4:0]           store_w_m1;
    logic [4:0]           store_h_m1;

    always_ff @(posedge clk) begin
        if (rst) begin
            store_first <= 1'b0;
        end else begin
            store_first <= store_issue;
        end
    end

    // Operands follow the word in decode while the engines are idle, so that the late issue
    // strobe reaches only the engines' state flags.
    logic store_load;
    logic seed_load;

    assign store_load = store_prepare & ~busy;
    assign seed_load = seed_prepare & ~busy;

    always_ff @(posedge clk) begin
        if (store_load) begin
            store_mv <= store_lane[63:0];
            store_mode <= store_lane[79:64];
            store_intra <= rec.intra;
            store_x <= rec.x;
            store_y <= rec.y;
            store_w_m1 <= rec.w_m1;
            store_h_m1 <= rec.h_m1;
        end
    end

    // stored forms of the lane
    logic                 store_avail;
    logic [UNIT_BITS-1:0] store_unit;
    logic [15:0]          store_mode_bits;
    logic [7:0]           store_td0;
    logic [7:0]           store_td1;

    assign store_avail = store_mode[8] | store_mode[9];
    assign store_unit = store_intra ? '0 : {store_avail, store_mode[13], store_mode[11:0], store_mv};
    assign store_mode_bits = store_intra ? '0 : {store_mode[15], store_avail, store_mode[13:0]};
    assign store_td0 = store_intra ? '0 : distance[{1'b0, store_mode[3:0]}];
    assign store_td1 = store_intra ? '0 : distance[{1'b1, store_mode[7:4]}];

    // ---------------------------------------------------------------------------------------
    // STORE above-row sequence: one group of four columns per cycle, one column per bank. The
    // sequence state is loaded at issue, so the first group is prepared in cycle 1.

    logic [10:0] issue_col_first;
    logic [10:0] issue_col_last;
    logic [7:0]  above_group;
    logic [7:0]  above_group_last;
    logic [1:0]  above_lo;
    logic [1:0]  above_hi;
    logic        above_first;
    logic        above_active;
    logic        above_final;
    logic [1:0]  above_lo_now;
    logic [1:0]  above_hi_now;
    logic [3:0]  above_we;

    assign issue_col_first = {1'b0, rec.x0} + {6'd0, rec.x};
    assign issue_col_last = issue_col_first + {6'd0, rec.w_m1};

    always_ff @(posedge clk) begin
        if (rst) begin
            above_active <= 1'b0;
        end else if (store_issue) begin
            above_active <= 1'b1;
        end else begin
            above_active <= above_active & ~above_final;
        end
    end

    always_ff @(posedge clk) begin
        if (store_load) begin
            above_group <= issue_col_first[9:2];
            above_group_last <= issue_col_last[9:2];
            above_lo <= issue_col_first[1:0];
            above_hi <= issue_col_last[1:0];
            above_first <= 1'b1;
        end else begin
            above_group <= above_group + 8'd1;
            above_first <= 1'b0;
        end
    end

    assign above_final = above_group == above_group_last;
    assign above_lo_now = above_first ? above_lo : 2'd0;
    assign above_hi_now = above_final ? above_hi : 2'd3;

    // column j of group g sits in bank (j + g) mod 4
    for (genvar bank = 0; bank < 4; bank++) begin : g_store_bank
        logic [1:0] column;

        assign column = 2'(bank) - above_group[1:0];
        assign above_we[bank] = above_active & (column >= above_lo_now) & (column <= above_hi_now);
    end

    // ---------------------------------------------------------------------------------------
    // STORE scratch sequence: compressed-MV entries, then outer rows S-3 and S-5, one per cycle

    logic [5:0]  issue_x_end;
    logic [5:0]  issue_y_end;
    logic [3:0]  block_x0;
    logic [3:0]  block_x1;
    logic [3:0]  block_y0;
    logic [3:0]  block_y1;
    logic [4:0]  outer_x0;
    logic [4:0]  outer_x1;
    logic [5:0]  row3;
    logic [5:0]  row5;
    logic        init_comp;
    logic        init_outer3;
    logic        init_outer5;
    scr_phase_t  init_phase;

    assign issue_x_end = {1'b0, rec.x} + {1'b0, rec.w_m1};
    assign issue_y_end = {1'b0, rec.y} + {1'b0, rec.h_m1};
    assign block_x0 = 4'((6'(rec.x) + 6'd3) >> 2);
    assign block_x1 = 4'(issue_x_end >> 2);
    assign block_y0 = 4'((6'(rec.y) + 6'd3) >> 2);
    assign block_y1 = 4'(issue_y_end >> 2);
    assign outer_x0 = 5'((6'(rec.x) + 6'd1) >> 1);
    assign outer_x1 = 5'(issue_x_end >> 1);
    assign row3 = ctu_size - 6'd3;
    assign row5 = ctu_size - 6'd5;
    assign init_comp = (block_x0 <= block_x1) & (block_y0 <= block_y1);
    assign init_outer3 = (outer_x0 <= outer_x1) & ({1'b0, rec.y} <= row3) & (issue_y_end >= row3);
    assign init_outer5 = (outer_x0 <= outer_x1) & (ctu_size >= 6'd8) & ({1'b0, rec.y} <= row5)
                       & (issue_y_end >= row5);

    always_comb begin
        if (init_comp) begin
            init_phase = SCR_COMP;
        end else if (init_outer3) begin
            init_phase = SCR_OUTER3;
        end else if (init_outer5) begin
            init_phase = SCR_OUTER5;
        end else begin
            init_phase = SCR_IDLE;
        end
    end

    scr_phase_t  scr_phase;
    logic [2:0]  scr_x;
    logic [2:0]  scr_y;
    logic [2:0]  scr_x0;
    logic [2:0]  scr_x1;
    logic [2:0]  scr_y1;
    logic [3:0]  scr_ox;
    logic [3:0]  scr_ox0;
    logic [3:0]  scr_ox1;
    logic        scr_has3;
    logic        scr_has5;
    scr_phase_t  scr_phase_next;
    logic [2:0]  scr_x_next;
    logic [2:0]  scr_y_next;
    logic [3:0]  scr_ox_next;
    logic [6:0]  scr_addr;

    always_comb begin
        scr_phase_next = scr_phase;
        scr_x_next = scr_x;
        scr_y_next = scr_y;
        scr_ox_next = scr_ox;
        scr_addr = '0;
        case (scr_phase)
            SCR_COMP: begin
                scr_addr = {1'b0, scr_y, scr_x};
                if (scr_x != scr_x1) begin
                    scr_x_next = scr_x + 3'd1;
                end else if (scr_y != scr_y1) begin
                    scr_x_next = scr_x0;
                    scr_y_next = scr_y + 3'd1;
                end else if (scr_has3) begin
                    scr_phase_next = SCR_OUTER3;
                end else if (scr_has5) begin
                    scr_phase_next = SCR_OUTER5;
                end else begin
                    scr_phase_next = SCR_IDLE;
                end
            end
            SCR_OUTER3: begin
                scr_addr = {3'b110, scr_ox};
                if (scr_ox != scr_ox1) begin
                    scr_ox_next = scr_ox + 4'd1;
                end else begin
                    scr_ox_next = scr_ox0;
                    scr_phase_next = scr_has5 ? SCR_OUTER5 : SCR_IDLE;
                end
            end
            SCR_OUTER5: begin
                scr_addr = {3'b111, scr_ox};
                if (scr_ox != scr_ox1) begin
                    scr_ox_next = scr_ox + 4'd1;
                end else begin
                    scr_phase_next = SCR_IDLE;
                end
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            scr_phase <= SCR_IDLE;
        end else if (store_issue) begin
            scr_phase <= init_phase;
        end else begin
            scr_phase <= scr_phase_next;
        end
    end

    always_ff @(posedge clk) begin
        if (store_load) begin
            scr_x <= block_x0[2:0];
            scr_y <= block_y0[2:0];
            scr_x0 <= block_x0[2:0];
            scr_x1 <= block_x1[2:0];
            scr_y1 <= block_y1[2:0];
            scr_ox <= outer_x0[3:0];
            scr_ox0 <= outer_x0[3:0];
            scr_ox1 <= outer_x1[3:0];
            scr_has3 <= init_outer3;
            scr_has5 <= init_outer5;
        end else begin
            scr_x <= scr_x_next;
            scr_y <= scr_y_next;
            scr_ox <= scr_ox_next;
        end
    end

    // scratch write port registers
    logic       scratch_outer;

    always_ff @(posedge clk) begin
        if (rst) begin
            scratch_wen <= 1'b0;
        end else begin
            scratch_wen <= scr_phase != SCR_IDLE;
        end
    end

    always_ff @(posedge clk) begin
        scratch_waddr <= scr_addr;
        scratch_outer <= scr_phase != SCR_COMP;
    end

    // only the compressed-MV entries keep the distances
    assign scratch_wdata[63:0] = store_unit[63:0];
    assign scratch_wdata[79:64] = store_mode_bits;
    assign scratch_wdata[95:80] = scratch_outer ? 16'd0 : {store_td1, store_td0};

    // The store stays busy until the cycle that prepares its last write, so the next slot-A
    // operation issues on the edge of that write and touches the stores one cycle later.
    always_ff @(posedge clk) begin
        if (rst) begin
            store_busy <= 1'b0;
        end else if (store_issue) begin
            store_busy <= 1'b1;
        end else if (store_busy) begin
            store_busy <= (above_active & ~above_final) | (scr_phase_next != SCR_IDLE);
        end
    end

    // ---------------------------------------------------------------------------------------
    // STORE left-column rows and above-left range, written in the first cycle

    logic [31:0] store_left_en;
    logic [63:0] store_diag_en;
    logic [5:0]  diag_lo;
    logic [5:0]  diag_len;

    assign diag_lo = 6'(store_x) - 6'(store_y) - 6'(store_h_m1);
    assign diag_len = 6'(store_w_m1) + 6'(store_h_m1);

    for (genvar row = 0; row < 32; row++) begin : g_store_left
        logic [5:0] offset;

        assign offset = 6'(row) - {1'b0, store_y};
        assign store_left_en[row] = store_first & (offset <= {1'b0, store_h_m1});
    end

    for (genvar entry = 0; entry < 64; entry++) begin : g_store_diag
        logic [5:0] offset;

        assign offset = 6'(entry) - diag_lo;
        assign store_diag_en[entry] = store_first & (offset <= diag_len);
    end

    // ---------------------------------------------------------------------------------------
    // SEED engine

    // Cycle 1 copies the corner register into entry 0. Cycles 2 to G + 1 read four left rows
    // each, which reach the buses one cycle later. The left reads wait for cycle 2 because a
    // gather issued two cycles before SEED still picks its left units in SEED's cycle 1. Group k
    // of the above row is requested in cycle G + k + 1 and reaches the buses in cycle G + k + 4.
    // The phase flags and indexes of each cycle are decoded one cycle ahead and registered.
    logic        seed_busy;
    logic        seed_active;
    logic [4:0]  seed_cycle;
    logic [9:0]  seed_x0;
    logic        seed_row_ok;
    logic        seed_left_ok;
    logic        seed_corner_ok;
    logic [4:0]  groups;
    logic [4:0]  seed_busy_end;
    logic [4:0]  seed_end;
    logic        seed_run;
    logic [4:0]  seed_next;
    logic [4:0]  next_left_read_chunk;
    logic [4:0]  next_left_bus_chunk;
    logic [4:0]  next_above_read_group;
    logic [4:0]  next_above_bus_group;
    logic [10:0] next_bus_col;

    assign groups = {1'b0, 4'(ctu_size >> 2)};
    assign seed_busy_end = {groups[3:0], 1'b0} + 5'd2;
    assign seed_end = {groups[3:0], 1'b0} + 5'd3;
    assign seed_run = seed_issue | (seed_active & (seed_cycle != seed_end));
    assign seed_next = seed_cycle + 5'd1;
    assign next_left_read_chunk = seed_next - 5'd2;
    assign next_left_bus_chunk = seed_next - 5'd3;
    assign next_above_read_group = seed_next - groups - 5'd1;
    assign next_above_bus_group = seed_next - groups - 5'd4;
    assign next_bus_col = {1'b0, seed_x0} + {4'd0, next_above_bus_group, 2'd0};

    always_ff @(posedge clk) begin
        if (rst) begin
            seed_active <= 1'b0;
            seed_busy <= 1'b0;
        end else begin
            seed_active <= seed_run;
            seed_busy <= seed_issue | (seed_busy & (seed_cycle != seed_busy_end));
        end
    end

    // column X0 - 1 is in the picture when X0 <= PIC_WIDTH
    always_ff @(posedge clk) begin
        if (seed_load) begin
            seed_x0 <= rec.x0;
            seed_row_ok <= rec.ctu_row != 10'd0;
            seed_left_ok <= (rec.x0 != 10'd0) & ({1'b0, rec.x0} <= pic_width);
            seed_corner_ok <= (rec.x0 != 10'd0) & (rec.ctu_row != 10'd0);
        end
    end

    logic        seed_corner_cycle;
    logic        seed_left_read;
    logic        seed_left_bus;
    logic        seed_above_read;
    logic        seed_above_bus;
    logic [2:0]  seed_left_read_chunk;
    logic [2:0]  seed_left_bus_chunk;
    logic [7:0]  seed_group_addr;
    logic [2:0]  seed_above_bus_group;
    logic [1:0]  seed_bus_rotate;
    logic [10:0] seed_bus_col;

    always_ff @(posedge clk) begin
        if (rst) begin
            seed_corner_cycle <= 1'b0;
            seed_left_read <= 1'b0;
            seed_left_bus <= 1'b0;
            seed_above_read <= 1'b0;
            seed_above_bus <= 1'b0;
        end else begin
            seed_corner_cycle <= seed_issue;
            seed_left_read <= seed_active & (seed_next >= 5'd2) & (seed_next <= groups + 5'd1);
            seed_left_bus <= seed_active & (seed_next >= 5'd3) & (seed_next <= groups + 5'd2);
            seed_above_read <= seed_active & (seed_next > groups) & (seed_next <= {groups[3:0], 1'b0});
            seed_above_bus <= seed_active & (seed_next >= groups + 5'd4)
                            & (seed_next <= seed_end);
        end
    end

    always_ff @(posedge clk) begin
        if (seed_issue) begin
            seed_cycle <= 5'd1;
        end else begin
            seed_cycle <= seed_next;
        end
    end

    always_ff @(posedge clk) begin
        seed_left_read_chunk <= next_left_read_chunk[2:0];
        seed_left_bus_chunk <= next_left_bus_chunk[2:0];
        seed_group_addr <= seed_x0[9:2] + {3'd0, next_above_read_group};
        seed_above_bus_group <= next_above_bus_group[2:0];
        seed_bus_rotate <= next_bus_col[3:2];
        seed_bus_col <= next_bus_col;
    end

    // ---------------------------------------------------------------------------------------
    // above-row banks

    logic [3:0]       engine_ce;
    logic [3:0]       engine_we;
    logic [7:0]       engine_addr;

    always_ff @(posedge clk) begin
        if (rst) begin
            engine_ce <= 4'd0;
            engine_we <= 4'd0;
        end else if (seed_above_read) begin
            engine_ce <= 4'hf;
            engine_we <= 4'd0;
        end else begin
            engine_ce <= above_we;
            engine_we <= above_we;
        end
    end

    always_ff @(posedge clk) begin
        engine_addr <= seed_above_read ? seed_group_addr : above_group;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        logic       ce;
        logic [7:0] addr;

        assign ce = engine_ce[bank] | above_rd_ce[bank];
        assign addr = engine_ce[bank] ? engine_addr : above_rd_addr[bank];

        if (bank == 0) begin : g_bank0
            mvp_sram_256x64 u_above_mv0 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (engine_we[bank]),
                .addr    (addr),
                .wdata   (store_unit[63:0]),
                .rdata   (above_mv[bank])
            );

            mvp_sram_256x32 #(
                .READ_BITS (14)
            ) u_above_mode0 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (engine_we[bank]),
                .addr    (addr),
                .wdata   ({18'd0, store_unit[77:64]}),
                .rdata   (above_mode[bank])
            );
        end else if (bank == 1) begin : g_bank1
            mvp_sram_256x64 u_above_mv1 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (engine_we[bank]),
                .addr    (addr),
                .wdata   (store_unit[63:0]),
                .rdata   (above_mv[bank])
            );

            mvp_sram_256x32 #(
                .READ_BITS (14)
            ) u_above_mode1 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (engine_we[bank]),
                .addr    (addr),
                .wdata   ({18'd0, store_unit[77:64]}),
                .rdata   (above_mode[bank])
            );
        end else if (bank == 2) begin : g_bank2
            mvp_sram_256x64 u_above_mv2 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (engine_we[bank]),
                .addr    (addr),
                .wdata   (store_unit[63:0]),
                .rdata   (above_mv[bank])
            );

            mvp_sram_256x32 #(
                .READ_BITS (14)
            ) u_above_mode2 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (engine_we[bank]),
                .addr    (addr),
                .wdata   ({18'd0, store_unit[77:64]}),
                .rdata   (above_mode[bank])
            );
        end else begin : g_bank3
            mvp_sram_256x64 u_above_mv3 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (engine_we[bank]),
                .addr    (addr),
                .wdata   (store_unit[63:0]),
                .rdata   (above_mv[bank])
            );

            mvp_sram_256x32 #(
                .READ_BITS (14)
            ) u_above_mode3 (
                .clk     (clk),
                .scan_en (scan_en),
                .ce      (ce),
                .we      (engine_we[bank]),
                .addr    (addr),
                .wdata   ({18'd0, store_unit[77:64]}),
                .rdata   (above_mode[bank])
            );
        end
    end

    // ---------------------------------------------------------------------------------------
    // left column

    logic [31:0][UNIT_BITS-1:0] left_units;

    for (genvar row = 0; row < 32; row++) begin : g_left
        logic                 row_clk;
        logic [UNIT_BITS-1:0] unit_q;

        mvp_clock_gate u_gate (
            .clk     (clk),
            .en      (store_left_en[row]),
            .test_en (scan_en),
            .gclk    (row_clk)
        );

        always_ff @(posedge row_clk) begin
            unit_q <= store_unit;
        end

        assign left_units[row] = unit_q;
    end

    // left-column read ports, shared by the gather and SEED
    for (genvar lane = 0; lane < 4; lane++) begin : g_left_read
        logic                 read_en;
        logic [4:0]           read_row;
        logic                 read_clk;
        logic [UNIT_BITS-1:0] unit_q;

        assign read_en = left_rd_en[lane] | seed_left_read;
        assign read_row = seed_left_read ? {seed_left_read_chunk, 2'(lane)} : left_rd_row[lane];

        mvp_clock_gate u_gate (
            .clk     (clk),
            .en      (read_en),
            .test_en (scan_en),
            .gclk    (read_clk)
        );

        always_ff @(posedge read_clk) begin
            unit_q <= left_units[read_row];
        end

        assign left_rd_unit[lane] = unit_q;
    end

    // ---------------------------------------------------------------------------------------
    // above-left write buses

    logic [3:0][UNIT_BITS-1:0] diag_bus;
    logic [3:0]                seed_left_en;
    logic [3:0]                seed_above_en;

    // Bus j carries the entries whose index is j mod 4. In a left cycle it takes row
    // 4m + 3 - j of chunk m (entry 60 - 4m + j). In an above cycle it takes the group's column
    // c = (j + 3) mod 4, whose entry is 4k + c + 1.
    for (genvar bus = 0; bus < 4; bus++) begin : g_bus
        localparam int LEFT_LANE = 3 - bus;
        localparam int ABOVE_COLUMN = (bus + 3) % 4;

        logic [5:0]           left_row;
        logic [5:0]           above_entry;
        logic [10:0]          above_col;
        logic [1:0]           above_bank;
        logic [UNIT_BITS-1:0] left_unit;
        logic [UNIT_BITS-1:0] above_unit;
        logic                 above_ok;

        assign left_row = {1'b0, seed_left_bus_chunk, 2'(LEFT_LANE)};
        assign left_unit = left_rd_unit[LEFT_LANE];
        assign seed_left_en[bus] = seed_left_bus & (left_row <= ctu_size - 6'd2);

        assign above_entry = {1'b0, seed_above_bus_group, 2'(ABOVE_COLUMN)} + 6'd1;
        assign above_col = seed_bus_col + 11'(ABOVE_COLUMN);
        assign above_bank = 2'(ABOVE_COLUMN) + seed_bus_rotate;
        assign above_unit = {above_mode[above_bank], above_mv[above_bank]};
        assign above_ok = seed_row_ok & (above_col < pic_width);
        assign seed_above_en[bus] = seed_above_bus & (above_entry <= ctu_size - 6'd1);

        always_comb begin
            if (seed_left_bus) begin
                diag_bus[bus] = left_unit;
                diag_bus[bus][AVAIL_BIT] = left_unit[AVAIL_BIT] & seed_left_ok;
            end else if (seed_above_bus) begin
                diag_bus[bus] = above_unit;
                diag_bus[bus][AVAIL_BIT] = above_unit[AVAIL_BIT] & above_ok;
            end else begin
                diag_bus[bus] = store_unit;
            end
        end
    end

    // ---------------------------------------------------------------------------------------
    // above-left entries and corner register

    logic [63:0][UNIT_BITS-1:0] diag_units;
    logic [UNIT_BITS-1:0]       corner_unit;
    logic [UNIT_BITS-1:0]       corner_entry;
    logic                       corner_clk;
    logic                       corner_load;

    assign corner_entry = {corner_unit[AVAIL_BIT] & seed_corner_ok, corner_unit[AVAIL_BIT-1:0]};

    for (genvar entry = 0; entry < 64; entry++) begin : g_diag
        localparam int BUS = entry % 4;
        localparam int LEFT_ROW = 63 - entry;
        localparam int ABOVE_GROUP = (entry - 1) / 4;

        logic                 entry_en;
        logic                 entry_clk;
        logic [UNIT_BITS-1:0] unit_q;

        if (entry == 0) begin : g_corner_entry
            assign entry_en = store_diag_en[entry] | seed_corner_cycle;
        end else if (entry < 32) begin : g_above_entry
            assign entry_en = store_diag_en[entry]
                            | (seed_above_en[BUS] & (seed_above_bus_group == 3'(ABOVE_GROUP)));
        end else if (entry > 32) begin : g_left_entry
            assign entry_en = store_diag_en[entry]
                            | (seed_left_en[BUS] & (seed_left_bus_chunk == 3'(LEFT_ROW / 4)));
        end else begin : g_store_entry
            assign entry_en = store_diag_en[entry];
        end

        mvp_clock_gate u_gate (
            .clk     (clk),
            .en      (entry_en),
            .test_en (scan_en),
            .gclk    (entry_clk)
        );

        if (entry == 0) begin : g_corner_data
            always_ff @(posedge entry_clk) begin
                unit_q <= seed_corner_cycle ? corner_entry : diag_bus[BUS];
            end
        end else begin : g_bus_data
            always_ff @(posedge entry_clk) begin
                unit_q <= diag_bus[BUS];
            end
        end

        assign diag_units[entry] = unit_q;
    end

    // the corner register takes column X0 + S - 1 as the stores hold it
    assign corner_load = seed_above_bus & (seed_above_bus_group == 3'(groups - 5'd1));

    mvp_clock_gate u_corner_gate (
        .clk     (clk),
        .en      (corner_load),
        .test_en (scan_en),
        .gclk    (corner_clk)
    );

    always_ff @(posedge corner_clk) begin
        corner_unit <= {above_mode[2'd3 + seed_bus_rotate], above_mv[2'd3 + seed_bus_rotate]};
    end

    // above-left read port of the gather
    logic diag_read_clk;

    mvp_clock_gate u_diag_read_gate (
        .clk     (clk),
        .en      (diag_rd_en),
        .test_en (scan_en),
        .gclk    (diag_read_clk)
    );

    always_ff @(posedge diag_read_clk) begin
        diag_rd_unit <= diag_units[diag_rd_index];
    end

    assign busy = store_busy | seed_busy;

endmodule
