// Slot-A unit: the neighbour gather, STORE and SEED, and the memory-port operations that fill
// the collocated store and move scratch entries to and from memory. A gather holds the unit for
// two cycles and STORE and SEED hold it until their last write is prepared, while the
// memory-port operations take one cycle and then run on their own busy bits. Read beats are
// written the cycle they arrive, and write beats stream from scratch.
module mvp_mem_unit #(
    parameter int LANES = 8
) (
    input  logic                        clk,
    input  logic                        rst,
    input  logic                        por_rst,
    input  logic                        scan_en,

    // issue
    input  mvp_pkg::slot_t              slot,
    input  logic                        issue,
    input  mvp_pkg::lane_t [LANES-1:0]  src_a,
    input  mvp_pkg::lane_t [LANES-1:0]  src_b,
    input  mvp_pkg::rec_t               rec,
    input  mvp_pkg::cfg_t               cfg,

    // write-back
    output logic                        wb_valid,
    output logic [1:0]                  wb_vd,
    output logic [LANES-1:0]            wb_lanes,
    output mvp_pkg::lane_t [LANES-1:0]  wb_data,

    // status
    output logic                        busy,
    output logic                        nbr_pending,
    output logic                        memport_busy,
    output logic                        fill_busy,
    output logic                        scratch_busy,
    output logic                        bank_conflict,

    // memory port
    output logic                        mp_req_valid,
    output mvp_pkg::mp_kind_t           mp_req_kind,
    output logic [31:0]                 mp_req_addr,
    input  logic                        mp_req_ready,
    input  logic                        mp_rbeat_valid,
    input  logic [7:0]                  mp_rbeat_index,
    input  logic [95:0]                 mp_rbeat_data,
    input  logic                        mp_rbeat_err,
    output logic                        mp_wbeat_valid,
    output logic [95:0]                 mp_wbeat_data,
    input  logic                        mp_wbeat_ready,
    input  logic                        mp_done
);

    import mvp_pkg::*;

    // ---------------------------------------------------------------------------------------
    // dispatch

    logic gather_issue;
    logic store_issue;
    logic seed_issue;
    logic fill_issue;
    logic swap_issue;
    logic flush_issue;
    logic row_load_issue;
    logic row_save_issue;
    logic port_issue;

    assign gather_issue = issue & (slot.op == A_GATHER);
    assign store_issue = issue & (slot.op == A_STORE);
    assign seed_issue = issue & (slot.op == A_SEED);
    assign fill_issue = issue & (slot.op == A_COLFILL);
    assign swap_issue = issue & (slot.op == A_COLSWAP);
    assign flush_issue = issue & (slot.op == A_WBFLUSH);
    assign row_load_issue = issue & (slot.op == A_ROWLOAD);
    assign row_save_issue = issue & (slot.op == A_ROWSAVE);
    assign port_issue = fill_issue | flush_issue | row_load_issue | row_save_issue;

    // the same operations while the word waits in decode
    logic gather_prepare;
    logic store_prepare;
    logic seed_prepare;
    logic port_prepare;

    assign gather_prepare = slot.op == A_GATHER;
    assign store_prepare = slot.op == A_STORE;
    assign seed_prepare = slot.op == A_SEED;
    assign port_prepare = slot.op == A_COLFILL || slot.op == A_WBFLUSH || slot.op == A_ROWLOAD
                       || slot.op == A_ROWSAVE;

    // The half select keeps its value over a core reset, like the collocated data, and is
    // cleared only at power-on.
    logic in_use;

    always_ff @(posedge clk) begin
        if (por_rst) begin
            in_use <= 1'b0;
        end else if (swap_issue) begin
            in_use <= ~in_use;
        end
    end

    // Local copies of the CTU size and tile width, which are stable while the core runs, keep
    // the wires from the configuration registers out of the first gather stage.
    logic [2:0]  ctu_log2;
    logic [10:0] pic_width;

    always_ff @(posedge clk) begin
        ctu_log2 <= cfg.ctu_log2;
        pic_width <= cfg.pic_width;
    end

    // ---------------------------------------------------------------------------------------
    // units

    logic             gather_busy;
    logic             nbr_busy;
    logic [3:0]       above_rd_ce;
    logic [3:0][7:0]  above_rd_addr;
    logic [3:0][63:0] above_mv;
    logic [3:0][13:0] above_mode;
    logic [3:0]       left_rd_en;
    logic [3:0][4:0]  left_rd_row;
    logic [3:0][77:0] left_rd_unit;
    logic             diag_rd_en;
    logic [5:0]       diag_rd_index;
    logic [77:0]      diag_rd_unit;
    logic             gather_scratch_ren;
    logic [6:0]       gather_scratch_raddr;
    logic [95:0]      scratch_rdata;
    logic             col_rd_ce;
    logic             col_rd_half;
    logic [7:0]       col_rd_addr;
    logic [1:0][95:0] col_rd_data;
    logic [95:0]      col_hold_data;
    logic             store_scratch_wen;
    logic [6:0]       store_scratch_waddr;
    logic [95:0]      store_scratch_wdata;

    mvp_gather #(
        .LANES (LANES)
    ) u_gather (
        .clk           (clk),
        .rst           (rst),
        .ctu_log2      (ctu_log2),
        .pic_width     (pic_width),
        .prepare       (gather_prepare),
        .issue         (gather_issue),
        .codes         (slot.imm[19:0]),
        .quad          (slot.va),
        .vd            (slot.vd),
        .rec           (rec),
        .col_half      (in_use),
        .busy          (gather_busy),
        .bank_conflict (bank_conflict),
        .above_rd_ce   (above_rd_ce),
        .above_rd_addr (above_rd_addr),
        .above_mv      (above_mv),
        .above_mode    (above_mode),
        .left_rd_en    (left_rd_en),
        .left_rd_row   (left_rd_row),
        .left_rd_unit  (left_rd_unit),
        .diag_rd_en    (diag_rd_en),
        .diag_rd_index (diag_rd_index),
        .diag_rd_unit  (diag_rd_unit),
        .scratch_ren   (gather_scratch_ren),
        .scratch_raddr (gather_scratch_raddr),
        .scratch_rdata (scratch_rdata),
        .col_rd_ce     (col_rd_ce),
        .col_rd_half   (col_rd_half),
        .col_rd_addr   (col_rd_addr),
        .col_rd_data   (col_rd_data),
        .col_hold_data (col_hold_data),
        .wb_valid      (wb_valid),
        .wb_vd         (wb_vd),
        .wb_lanes      (wb_lanes),
        .wb_data       (wb_data)
    );

    mvp_nbr_store u_nbr (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .ctu_log2      (ctu_log2),
        .pic_width     (pic_width),
        .distance      (cfg.distance),
        .store_prepare (store_prepare),
        .seed_prepare  (seed_prepare),
        .store_issue   (store_issue),
        .seed_issue    (seed_issue),
        .store_lane    (src_a[0]),
        .rec           (rec),
        .busy          (nbr_busy),
        .above_rd_ce   (above_rd_ce),
        .above_rd_addr (above_rd_addr),
        .above_mv      (above_mv),
        .above_mode    (above_mode),
        .left_rd_en    (left_rd_en),
        .left_rd_row   (left_rd_row),
        .left_rd_unit  (left_rd_unit),
        .diag_rd_en    (diag_rd_en),
        .diag_rd_index (diag_rd_index),
        .diag_rd_unit  (diag_rd_unit),
        .scratch_wen   (store_scratch_wen),
        .scratch_waddr (store_scratch_waddr),
        .scratch_wdata (store_scratch_wdata)
    );

    assign busy = gather_busy | nbr_busy;
    assign nbr_pending = nbr_busy;

    // ---------------------------------------------------------------------------------------
    // memory-port requests

    mp_kind_t    port_kind;
    logic        port_active;
    logic        port_addressing;
    logic        port_ready;
    logic        filling;
    logic        row_loading;
    logic        streaming;
    logic        stream_done;
    logic [23:0] port_base;
    logic [23:0] port_offset;

    // The request registers follow the word in decode while the port is idle. Collocated blocks
    // are 4096 bytes apart, write-back slots 1024 and outer-row slots 512.
    logic port_load;

    assign port_load = port_prepare & ~port_active;

    always_ff @(posedge clk) begin
        if (port_load) begin
            case (slot.op)
                A_COLFILL: begin
                    port_kind <= MP_FILL;
                    port_base <= cfg.col_base;
                    port_offset <= {4'd0, rec.fill_index, 4'd0};
                end
                A_WBFLUSH: begin
                    port_kind <= MP_WBFLUSH;
                    port_base <= cfg.wb_base;
                    port_offset <= {6'd0, rec.wb_index, 2'd0};
                end
                A_ROWLOAD: begin
                    port_kind <= MP_ROWLOAD;
                    port_base <= cfg.row_base;
                    port_offset <= {7'd0, rec.row_index, 1'b0};
                end
                default: begin
                    port_kind <= MP_ROWSAVE;
                    port_base <= cfg.row_base;
                    port_offset <= {7'd0, rec.row_index, 1'b0};
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            port_active <= 1'b0;
            port_addressing <= 1'b0;
            mp_req_valid <= 1'b0;
            port_ready <= 1'b0;
            filling <= 1'b0;
            row_loading <= 1'b0;
            scratch_busy <= 1'b0;
        end else begin
            port_ready <= mp_req_ready;
            port_addressing <= port_issue;
            if (port_issue) begin
                port_active <= 1'b1;
            end else if (mp_done) begin
                port_active <= 1'b0;
            end
            if (port_addressing) begin
                mp_req_valid <= 1'b1;
            end else if (mp_req_ready) begin
                mp_req_valid <= 1'b0;
            end
            if (fill_issue) begin
                filling <= 1'b1;
            end else if (mp_done) begin
                filling <= 1'b0;
            end
            if (row_load_issue) begin
                row_loading <= 1'b1;
            end else if (mp_done) begin
                row_loading <= 1'b0;
            end
            if (flush_issue | row_load_issue | row_save_issue) begin
                scratch_busy <= 1'b1;
            end else if ((row_loading & mp_done) | stream_done) begin
                scratch_busy <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (port_addressing) begin
            mp_req_addr <= {port_base + port_offset, 8'd0};
        end
    end

    assign mp_req_kind = port_kind;
    assign memport_busy = port_active | ~port_ready;
    assign fill_busy = filling;

    // ---------------------------------------------------------------------------------------
    // read beats

    logic [95:0] beat_data;
    logic        fill_we;
    logic        row_load_we;

    // a beat with an error response writes an unavailable entry
    assign beat_data = mp_rbeat_err ? 96'd0 : mp_rbeat_data;
    assign fill_we = mp_rbeat_valid & filling;
    assign row_load_we = mp_rbeat_valid & row_loading;

    mvp_col_store u_col (
        .clk          (clk),
        .scan_en      (scan_en),
        .in_use       (in_use),
        .rd_ce        (col_rd_ce),
        .rd_half      (col_rd_half),
        .rd_addr      (col_rd_addr),
        .rd_data      (col_rd_data),
        .rd_hold_data (col_hold_data),
        .fill_we      (fill_we),
        .fill_addr    (mp_rbeat_index),
        .fill_data    (beat_data)
    );

    // ---------------------------------------------------------------------------------------
    // write beats streamed from scratch

    // A beat passes the read request register, the register file output and the capture
    // register. With at most two beats in these stages, the register file output holds one beat
    // while the capture register waits for the manager.
    logic       stream_ren;
    logic [6:0] stream_raddr;
    logic [6:0] stream_reads_left;
    logic [6:0] stream_beats_left;
    logic       stream_pending;
    logic       stream_captured;
    logic       stream_pop;
    logic       stream_hold;
    logic       stream_read;
    logic [1:0] stream_count;

    assign stream_pop = stream_captured & mp_wbeat_ready;
    assign stream_hold = stream_captured & ~mp_wbeat_ready;
    assign stream_count = 2'(stream_ren) + 2'(stream_pending) + 2'(stream_captured) - 2'(stream_pop);
    assign stream_read = (stream_reads_left != 7'd0) & (stream_count <= 2'd1);
    assign stream_done = streaming & stream_pop & (stream_beats_left == 7'd1);

    always_ff @(posedge clk) begin
        if (rst) begin
            streaming <= 1'b0;
            stream_ren <= 1'b0;
            stream_pending <= 1'b0;
            stream_captured <= 1'b0;
            stream_reads_left <= 7'd0;
        end else begin
            if (flush_issue | row_save_issue) begin
                streaming <= 1'b1;
                stream_reads_left <= flush_issue ? 7'd64 : 7'd32;
            end else begin
                if (stream_done) begin
                    streaming <= 1'b0;
                end
                if (stream_read) begin
                    stream_reads_left <= stream_reads_left - 7'd1;
                end
            end
            stream_ren <= stream_read;
            stream_pending <= stream_ren | (stream_pending & stream_hold);
            stream_captured <= (stream_pending & ~stream_hold) | stream_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (port_load) begin
            stream_raddr <= (slot.op == A_WBFLUSH) ? 7'd0 : 7'd96;
            stream_beats_left <= (slot.op == A_WBFLUSH) ? 7'd64 : 7'd32;
        end else begin
            if (stream_ren) begin
                stream_raddr <= stream_raddr + 7'd1;
            end
            if (stream_pop) begin
                stream_beats_left <= stream_beats_left - 7'd1;
            end
        end
    end

    assign mp_wbeat_valid = stream_captured;
    assign mp_wbeat_data = scratch_rdata;

    // ---------------------------------------------------------------------------------------
    // scratch ports: the users exclude each other by the busy bits

    logic        scratch_ren;
    logic [6:0]  scratch_raddr;
    logic        scratch_wen;
    logic [6:0]  scratch_waddr;
    logic [95:0] scratch_wdata;

    assign scratch_ren = stream_ren | gather_scratch_ren;
    assign scratch_raddr = stream_ren ? stream_raddr : gather_scratch_raddr;
    assign scratch_wen = row_load_we | store_scratch_wen;
    assign scratch_waddr = row_loading ? {2'b10, mp_rbeat_index[4:0]} : store_scratch_waddr;
    assign scratch_wdata = row_loading ? beat_data : store_scratch_wdata;

    mvp_scratch u_scratch (
        .clk     (clk),
        .scan_en (scan_en),
        .ren     (scratch_ren),
        .raddr   (scratch_raddr),
        .rd_hold (stream_hold),
        .rdata   (scratch_rdata),
        .wen     (scratch_wen),
        .waddr   (scratch_waddr),
        .wdata   (scratch_wdata)
    );

endmodule
