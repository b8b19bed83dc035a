// Microcode sequencer: fetch, decode, scoreboard and issue of the three vector slots.
// Words are read from two 256-word banks into a three-entry fetch buffer, or straight from
// the SRAM wrapper when the buffer is empty, and a word issues whole from decode once its
// units, memories and registers are free. A BRANCH or JUMP registers its compare operands
// at issue and selects the next SRAM address in the following cycle, while issue waits;
// a taken one empties the buffer and the reads behind it. While stopped, the Lite side
// reads and writes the microcode through the same SRAM port.
module mvp_sequencer #(
    parameter int LANES = 8
) (
    input  logic clk,
    input  logic rst,
    input  logic scan_en,

    // commands and configuration from the Lite side
    input  logic          start,
    input  logic          stop,
    input  logic [8:0]    start_pc,
    input  mvp_pkg::cfg_t cfg_in,

    // microcode port from the Lite side
    input  logic          ucode_wr_valid,
    input  logic [8:0]    ucode_wr_addr,
    input  logic [127:0]  ucode_wr_data,
    input  logic          ucode_rd_valid,
    input  logic [8:0]    ucode_rd_addr,
    output logic          ucode_rd_done,
    output logic          ucode_rd_error,
    output logic [127:0]  ucode_rd_data,

    // status
    output logic          status_running,
    output logic          status_halted,
    output logic          status_word_error,
    output logic          status_read_error,
    output logic          status_write_error,
    output logic          status_bank_conflict,
    output logic          started,

    // records
    input  logic          rec_valid,
    input  logic [63:0]   rec_header,
    input  logic [63:0]   rec_payload,
    output logic          rec_pop,

    // issue to the units
    output mvp_pkg::slot_t slot_a,
    output mvp_pkg::slot_t slot_b,
    output mvp_pkg::slot_t slot_c,
    output logic          issue_a,
    output logic          issue_b,
    output logic          issue_c,
    output mvp_pkg::rec_t rec,
    output mvp_pkg::cfg_t cfg,
    output logic [27:0]   pair_mask,

    // branch reads of the vector registers
    output logic [1:0]    br_va,
    output logic [1:0]    br_vb,
    input  mvp_pkg::lane_t [LANES-1:0] br_va_data,
    input  mvp_pkg::lane_t [LANES-1:0] br_vb_data,
    input  logic [3:0][LANES-1:0]      avail,

    // write-backs, which clear pending bits
    input  logic          mem_wb_valid,
    input  logic [1:0]    mem_wb_vd,
    input  logic          arith_wb_valid,
    input  logic [1:0]    arith_wb_vd,
    input  logic          arith_wb2_valid,
    input  logic [1:0]    arith_wb2_vd,
    input  logic          list_wb_valid,
    input  logic [1:0]    list_wb_vd,
    input  logic          list_wb2_valid,
    input  logic [1:0]    list_wb2_vd,

    // unit and memory state
    input  logic          mem_busy,
    input  logic          arith_busy,
    input  logic          nbr_pending,
    input  logic          memport_busy,
    input  logic          fill_busy,
    input  logic          scratch_busy,
    input  logic          bank_conflict,
    input  logic          axi_rd_err,
    input  logic          axi_wr_err,
    input  logic          out_space,
    output logic          send_issue
);

    import mvp_pkg::*;

    typedef enum logic [1:0] {
        STOPPED = 2'd0,
        RUNNING = 2'd1,
        DRAINING = 2'd2
    } state_t;

    typedef enum logic [1:0] {
        END_STOP = 2'd0,
        END_HALT = 2'd1,
        END_ERROR = 2'd2
    } end_t;

    state_t state;
    end_t   end_reason;
    logic   stop_pending;

    // a start command counts only while stopped
    assign started = start && state == STOPPED;

    // ------------------------------------------------------------------
    // Microcode memory and fetch
    // ------------------------------------------------------------------

    logic         resolving;
    logic         taken;
    logic [8:0]   target_q;
    logic [8:0]   target_next_q;

    logic [8:0]   fetch_pc;
    logic         macro_live;
    logic         macro_bank;
    logic         capture_live;
    logic         capture_bank;
    logic [1:0]   buf_count;
    logic [2:0][127:0] buf_word;

    logic         fetch_room;
    logic         fetch_read;
    logic         fetch_live;
    logic [8:0]   base_addr;
    logic [8:0]   sram_addr;
    logic         sram_ce0;
    logic         sram_ce1;
    logic         sram_we0;
    logic         sram_we1;
    logic [127:0] sram_wdata;
    logic [127:0] rdata0;
    logic [127:0] rdata1;
    logic [127:0] sram_word;

    logic         lite_read;
    logic         lite_write;
    logic         lite_macro_valid;
    logic         lite_macro_error;
    logic         lite_macro_bank;
    logic         lite_capture_valid;
    logic         lite_capture_error;
    logic         lite_capture_bank;

    logic         issue;
    logic         from_buf;
    logic         dec_valid;
    logic [127:0] dec_word;
    logic         pop;
    logic         bypass;
    logic         push;

    assign fetch_room = {1'b0, buf_count} + {2'd0, macro_live} + {2'd0, capture_live} <= 3'd2;
    assign fetch_read = (state == RUNNING) && (fetch_room || resolving);
    assign fetch_live = (state == RUNNING) && (fetch_room || taken);

    // Lite access while stopped
    assign lite_write = (state == STOPPED) && ucode_wr_valid;
    assign lite_read = (state == STOPPED) && ucode_rd_valid;

    always_comb begin
        if (state != STOPPED) begin
            base_addr = fetch_pc;
        end else if (ucode_wr_valid) begin
            base_addr = ucode_wr_addr;
        end else begin
            base_addr = ucode_rd_addr;
        end
    end

    // The branch decision reaches the address pins through this mux alone.
    assign sram_addr = taken ? target_q : base_addr;

    // reads open both banks and the bank is chosen at the output
    assign sram_ce0 = fetch_read || lite_read || (lite_write && !ucode_wr_addr[8]);
    assign sram_ce1 = fetch_read || lite_read || (lite_write && ucode_wr_addr[8]);
    assign sram_we0 = lite_write && !ucode_wr_addr[8];
    assign sram_we1 = lite_write && ucode_wr_addr[8];
    assign sram_wdata = ucode_wr_data;

    mvp_sram_256x128 u_ucode0 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(sram_ce0),
        .we(sram_we0),
        .addr(sram_addr[7:0]),
        .wdata(sram_wdata),
        .rdata(rdata0)
    );

    mvp_sram_256x128 u_ucode1 (
        .clk(clk),
        .scan_en(scan_en),
        .ce(sram_ce1),
        .we(sram_we1),
        .addr(sram_addr[7:0]),
        .wdata(sram_wdata),
        .rdata(rdata1)
    );

    // reads in flight
    always_ff @(posedge clk) begin
        if (rst || started) begin
            macro_live <= 1'b0;
            capture_live <= 1'b0;
        end else begin
            macro_live <= fetch_live;
            capture_live <= macro_live && !taken;
        end
    end

    always_ff @(posedge clk) begin
        macro_bank <= sram_addr[8];
        capture_bank <= macro_bank;
    end

    always_ff @(posedge clk) begin
        if (started) begin
            fetch_pc <= start_pc;
        end else if (taken) begin
            fetch_pc <= target_next_q;
        end else if (fetch_live) begin
            fetch_pc <= fetch_pc + 9'd1;
        end
    end

    assign sram_word = capture_bank ? rdata1 : rdata0;

    // Lite reads
    always_ff @(posedge clk) begin
        if (rst) begin
            lite_macro_valid <= 1'b0;
            lite_capture_valid <= 1'b0;
        end else begin
            lite_macro_valid <= ucode_rd_valid;
            lite_capture_valid <= lite_macro_valid;
        end
    end

    always_ff @(posedge clk) begin
        lite_macro_error <= state != STOPPED;
        lite_capture_error <= lite_macro_error;
        lite_macro_bank <= ucode_rd_addr[8];
        lite_capture_bank <= lite_macro_bank;
    end

    assign ucode_rd_done = lite_capture_valid;
    assign ucode_rd_error = lite_capture_error;
    assign ucode_rd_data = lite_capture_bank ? rdata1 : rdata0;

    // fetch buffer
    logic [1:0] buf_count_next;

    assign from_buf = buf_count != 2'd0;
    assign dec_valid = from_buf || capture_live;
    assign pop = issue && from_buf;
    assign bypass = issue && !from_buf;
    assign push = capture_live && !bypass;
    assign buf_count_next = (rst || started || taken) ? 2'd0 : buf_count - {1'b0, pop} + {1'b0, push};

    always_ff @(posedge clk) begin
        buf_count <= buf_count_next;
    end

    // The decode word is picked from the buffer head or either bank by one-hot selects,
    // registered ahead and copied for each 32-bit field to keep their fan-out low.
    logic [3:0] select_buf;
    logic [3:0] select_bank0;
    logic [3:0] select_bank1;

    always_ff @(posedge clk) begin
        select_buf <= {4{buf_count_next != 2'd0}};
        select_bank0 <= {4{buf_count_next == 2'd0 && !macro_bank}};
        select_bank1 <= {4{buf_count_next == 2'd0 && macro_bank}};
    end

    for (genvar g = 0; g < 4; g++) begin : g_select
        assign dec_word[32*g +: 32] = (buf_word[0][32*g +: 32] & {32{select_buf[g]}})
            | (rdata0[32*g +: 32] & {32{select_bank0[g]}})
            | (rdata1[32*g +: 32] & {32{select_bank1[g]}});
    end

    for (genvar i = 0; i < 3; i++) begin : g_buf
        logic shift;
        logic fill;
        logic entry_clk;

        assign fill = push && (2'(i) == buf_count - {1'b0, pop});

        mvp_clock_gate u_gate (
            .clk(clk),
            .en(shift || fill),
            .test_en(scan_en),
            .gclk(entry_clk)
        );

        logic [127:0] value;

        if (i < 2) begin : g_shift
            assign shift = pop && (2'(i + 1) < buf_count);

            always_ff @(posedge entry_clk) begin
                value <= shift ? buf_word[i+1] : sram_word;
            end
        end else begin : g_last
            assign shift = 1'b0;

            always_ff @(posedge entry_clk) begin
                value <= sram_word;
            end
        end

        assign buf_word[i] = value;
    end

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------

    slot_t        dec_a;
    slot_t        dec_b;
    slot_t        dec_c;
    logic [31:0]  dec_ctrl;
    logic [3:0]   kind;
    logic [2:0]   cond;
    logic [3:0]   lane_i;
    logic [3:0]   lane_j;
    logic [3:0]   cond_n;

    assign dec_a = dec_word[127:96];
    assign dec_b = dec_word[95:64];
    assign dec_c = dec_word[63:32];
    assign dec_ctrl = dec_word[31:0];
    assign kind = dec_ctrl[31:28];
    assign cond = dec_ctrl[18:16];
    assign br_va = dec_ctrl[15:14];
    assign br_vb = dec_ctrl[13:12];
    assign lane_i = dec_ctrl[11:8];
    assign lane_j = dec_ctrl[7:4];
    assign cond_n = dec_ctrl[3:0];

    // register use of each slot
    logic a_known;
    logic a_reads_va;
    logic a_writes;
    logic b_known;
    logic c_known;
    logic c_reads_va;
    logic c_reads_vb;
    logic c_writes;

    assign a_known = dec_a.op <= A_ROWSAVE;
    assign a_reads_va = dec_a.op == A_STORE;
    assign a_writes = dec_a.op == A_GATHER;

    assign b_known = dec_b.op <= B_MVDADD;

    assign c_known = dec_c.op <= C_CLEAR;
    assign c_reads_va = dec_c.op != 5'd0 && dec_c.op != C_CLEAR;
    assign c_reads_vb = dec_c.op == C_SELECT || dec_c.op == C_CONCAT;
    assign c_writes = dec_c.op != 5'd0 && dec_c.op != C_SEND;

    logic b_active;
    assign b_active = dec_b.op != 5'd0;

    logic ctrl_known;
    logic is_branch;
    logic is_jump;
    logic is_recv;
    logic is_setmask;
    logic is_halt;
    logic is_sync;
    logic br_reads_va;
    logic br_reads_vb;

    assign ctrl_known = kind <= K_SYNC;
    assign is_jump = kind == K_JUMP;
    assign is_branch = kind == K_BRANCH;
    assign is_recv = kind == K_RECV;
    assign is_setmask = kind == K_SETMASK;
    assign is_halt = kind == K_HALT;
    assign is_sync = kind == K_SYNC;
    assign br_reads_va = is_branch && (cond <= 3'd3 || cond >= 3'd6);
    assign br_reads_vb = is_branch && cond <= 3'd1;

    // word errors: an unlisted code, or two slots naming one destination
    logic word_error;

    always_comb begin
        word_error = !a_known || !b_known || !c_known || !ctrl_known;
        if (a_writes && b_active && dec_a.vd == dec_b.vd) begin
            word_error = 1'b1;
        end
        if (a_writes && c_writes && dec_a.vd == dec_c.vd) begin
            word_error = 1'b1;
        end
        if (b_active && c_writes && dec_b.vd == dec_c.vd) begin
            word_error = 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------

    logic [3:0] pending;
    logic [3:0] pending_set;
    logic [3:0] pending_clear;
    logic       regs_free;
    logic       mem_free;
    logic       word_ready;
    logic       idle;
    logic       send_last;

    always_comb begin
        regs_free = 1'b1;
        if (a_reads_va && pending[dec_a.va]) begin
            regs_free = 1'b0;
        end
        if (a_writes && pending[dec_a.vd]) begin
            regs_free = 1'b0;
        end
        if (b_active && (pending[dec_b.va] || pending[dec_b.vd])) begin
            regs_free = 1'b0;
        end
        if (c_reads_va && pending[dec_c.va]) begin
            regs_free = 1'b0;
        end
        if (c_reads_vb && pending[dec_c.vb]) begin
            regs_free = 1'b0;
        end
        if (c_writes && pending[dec_c.vd]) begin
            regs_free = 1'b0;
        end
        if (br_reads_va && pending[br_va]) begin
            regs_free = 1'b0;
        end
        if (br_reads_vb && pending[br_vb]) begin
            regs_free = 1'b0;
        end
    end

    always_comb begin
        case (dec_a.op)
            A_GATHER: mem_free = !mem_busy && !nbr_pending && !scratch_busy;
            A_STORE: mem_free = !mem_busy && !scratch_busy;
            A_SEED: mem_free = !mem_busy && !nbr_pending;
            A_COLFILL: mem_free = !mem_busy && !memport_busy;
            A_COLSWAP: mem_free = !mem_busy && !fill_busy;
            A_WBFLUSH: mem_free = !mem_busy && !memport_busy;
            A_ROWLOAD: mem_free = !mem_busy && !memport_busy;
            A_ROWSAVE: mem_free = !mem_busy && !memport_busy;
            default: mem_free = 1'b1;
        endcase
    end

    assign idle = pending == 4'd0 && !mem_busy && !nbr_pending && !memport_busy && !fill_busy
        && !scratch_busy && !arith_busy && !send_last;

    always_comb begin
        word_ready = 1'b1;
        if (is_recv && !rec_valid && !stop_pending) begin
            word_ready = 1'b0;
        end
        if (is_sync && !idle) begin
            word_ready = 1'b0;
        end
        if (b_active && arith_busy) begin
            word_ready = 1'b0;
        end
        if (dec_c.op == C_SEND && !out_space) begin
            word_ready = 1'b0;
        end
    end

    logic considered;
    assign considered = dec_valid && state == RUNNING && !resolving;
    assign issue = considered && !word_error && regs_free && mem_free && word_ready;

    assign issue_a = issue && dec_a.op != 5'd0;
    assign issue_b = issue && b_active;
    assign issue_c = issue && dec_c.op != 5'd0;
    assign slot_a = dec_a;
    assign slot_b = dec_b;
    assign slot_c = dec_c;
    assign send_issue = issue && dec_c.op == C_SEND;

    always_comb begin
        pending_set = '0;
        if (issue && a_writes) begin
            pending_set[dec_a.vd] = 1'b1;
        end
        if (issue && b_active) begin
            pending_set[dec_b.vd] = 1'b1;
        end
        if (issue && c_writes) begin
            pending_set[dec_c.vd] = 1'b1;
        end
    end

    always_comb begin
        pending_clear = '0;
        if (mem_wb_valid) begin
            pending_clear[mem_wb_vd] = 1'b1;
        end
        if (arith_wb_valid) begin
            pending_clear[arith_wb_vd] = 1'b1;
        end
        if (arith_wb2_valid) begin
            pending_clear[arith_wb2_vd] = 1'b1;
        end
        if (list_wb_valid) begin
            pending_clear[list_wb_vd] = 1'b1;
        end
        if (list_wb2_valid) begin
            pending_clear[list_wb2_vd] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending <= '0;
            send_last <= 1'b0;
        end else begin
            pending <= (pending & ~pending_clear) | pending_set;
            send_last <= send_issue;
        end
    end

    // ------------------------------------------------------------------
    // Branch
    // ------------------------------------------------------------------

    logic         branch_issue;
    lane_t        operand_a;
    lane_t        operand_b;
    logic         compare_equal;
    logic         use_equal;
    logic         invert;
    logic         simple_result;
    lane_t        lane_a;
    lane_t        lane_b;
    logic [3:0][4:0] avail_count;
    logic [15:0]  flags;
    logic         simple_next;

    assign branch_issue = issue && (is_branch || is_jump);

    always_comb begin
        lane_a = '0;
        lane_b = '0;
        for (int l = 0; l < LANES; l++) begin
            if (lane_i == 4'(l)) begin
                lane_a = br_va_data[l];
            end
            if (lane_j == 4'(l)) begin
                lane_b = br_vb_data[l];
            end
        end
    end

    // Lanes are counted straight from the registers, ahead of the decode.
    always_comb begin
        for (int r = 0; r < 4; r++) begin
            avail_count[r] = '0;
            for (int l = 0; l < LANES; l++) begin
                avail_count[r] = avail_count[r] + {4'd0, avail[r][l]};
            end
        end
    end

    always_comb begin
        case (cond)
            3'd2: simple_next = avail_count[br_va] >= {1'b0, cond_n};
            3'd3: simple_next = avail_count[br_va] < {1'b0, cond_n};
            3'd4: simple_next = flags[cond_n];
            3'd5: simple_next = !flags[cond_n];
            3'd6: simple_next = lane_a[M_AVAIL];
            3'd7: simple_next = !lane_a[M_AVAIL];
            default: simple_next = 1'b0;
        endcase
        if (is_jump) begin
            simple_next = 1'b1;
        end
    end

    // compare operands, registered at the end of decode
    logic operand_clk;

    mvp_clock_gate u_operand_gate (
        .clk(clk),
        .en(branch_issue),
        .test_en(scan_en),
        .gclk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_a <= lane_a;
        operand_b <= lane_b;
    end

    always_ff @(posedge clk) begin
        if (branch_issue) begin
            use_equal <= is_branch && cond <= 3'd1;
            invert <= cond[0];
            simple_result <= simple_next;
            target_q <= dec_ctrl[27:19];
            target_next_q <= dec_ctrl[27:19] + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || started) begin
            resolving <= 1'b0;
        end else begin
            resolving <= branch_issue;
        end
    end

    mvp_lane_equal u_lane_equal (
        .a(operand_a),
        .b(operand_b),
        .equal(compare_equal)
    );

    assign taken = resolving && (use_equal ? (compare_equal ^ invert) : simple_result);

    // ------------------------------------------------------------------
    // Records, flags and pair mask
    // ------------------------------------------------------------------

    logic [3:0] rec_type;
    assign rec_type = rec_header[63:60];
    assign rec_pop = issue && is_recv && !stop_pending;

    always_ff @(posedge clk) begin
        if (rec_pop && rec_type == REC_PU) begin
            rec.x <= rec_header[59:55];
            rec.y <= rec_header[54:50];
            rec.w_m1 <= rec_header[49:45];
            rec.h_m1 <= rec_header[44:40];
            rec.merge <= rec_header[39];
            rec.merge_idx <= rec_header[38:36];
            rec.mvp0 <= rec_header[35];
            rec.mvp1 <= rec_header[34];
            rec.use0 <= rec_header[33];
            rec.use1 <= rec_header[32];
            rec.ref0 <= rec_header[31:28];
            rec.ref1 <= rec_header[27:24];
            rec.intra <= rec_header[23];
            rec.mvd0_x <= rec_payload[15:0];
            rec.mvd0_y <= rec_payload[31:16];
            rec.mvd1_x <= rec_payload[47:32];
            rec.mvd1_y <= rec_payload[63:48];
        end
        if (rec_pop && rec_type == REC_CTU) begin
            rec.x0 <= rec_header[59:50];
            rec.ctu_row <= rec_header[49:40];
            rec.row_index <= rec_payload[15:0];
            rec.fill_index <= rec_payload[31:16];
            rec.wb_index <= rec_payload[47:32];
        end
        if (rec_pop && rec_type == REC_END) begin
            rec.row_index <= rec_payload[15:0];
            rec.wb_index <= rec_payload[47:32];
        end
    end

    // record flags of the last record taken
    logic [15:0] flags_next;

    always_comb begin
        flags_next = '0;
        flags_next[0] = rec_type == REC_PU;
        flags_next[1] = rec_type == REC_CTU;
        flags_next[2] = rec_type == REC_END;
        if (rec_type == REC_PU) begin
            flags_next[3] = rec_header[39];
            flags_next[4] = rec_header[33];
            flags_next[5] = rec_header[32];
            flags_next[11] = rec_header[23];
        end
        if (rec_type == REC_CTU) begin
            flags_next[6] = rec_header[39];
            flags_next[7] = rec_header[38];
            flags_next[8] = rec_header[37];
            flags_next[9] = rec_header[36];
            flags_next[10] = rec_header[35];
            flags_next[12] = rec_header[49:40] == 10'd0;
            flags_next[13] = rec_header[59:50] == 10'd0;
        end
        if (rec_type == REC_END) begin
            flags_next[8] = rec_header[37];
            flags_next[10] = rec_header[35];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || started) begin
            flags <= '0;
        end else if (rec_pop) begin
            flags <= flags_next;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || started) begin
            pair_mask <= '0;
        end else if (issue && is_setmask) begin
            pair_mask <= dec_ctrl[27:0];
        end
    end

    // ------------------------------------------------------------------
    // Run state and status
    // ------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STOPPED;
            end_reason <= END_STOP;
        end else begin
            case (state)
                STOPPED: begin
                    if (started) begin
                        state <= RUNNING;
                    end
                end
                RUNNING: begin
                    if (considered && word_error) begin
                        state <= DRAINING;
                        end_reason <= END_ERROR;
                    end else if (issue && is_halt) begin
                        state <= DRAINING;
                        end_reason <= END_HALT;
                    end else if (issue && is_recv && stop_pending) begin
                        state <= DRAINING;
                        end_reason <= END_STOP;
                    end
                end
                default: begin
                    if (idle) begin
                        state <= STOPPED;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst || state == STOPPED) begin
            stop_pending <= 1'b0;
        end else if (stop) begin
            stop_pending <= 1'b1;
        end else if (start) begin
            stop_pending <= 1'b0;
        end
    end

    logic halted_q;
    logic word_error_q;
    logic read_error_q;
    logic write_error_q;
    logic conflict_q;

    always_ff @(posedge clk) begin
        if (rst || started) begin
            halted_q <= 1'b0;
            word_error_q <= 1'b0;
            read_error_q <= 1'b0;
            write_error_q <= 1'b0;
            conflict_q <= 1'b0;
        end else begin
            if (state == DRAINING && idle && end_reason == END_HALT) begin
                halted_q <= 1'b1;
            end
            if (state == RUNNING && considered && word_error) begin
                word_error_q <= 1'b1;
            end
            if (axi_rd_err) begin
                read_error_q <= 1'b1;
            end
            if (axi_wr_err) begin
                write_error_q <= 1'b1;
            end
            if (bank_conflict) begin
                conflict_q <= 1'b1;
            end
        end
    end

    assign status_running = state != STOPPED;
    assign status_halted = halted_q;
    assign status_word_error = word_error_q;
    assign status_read_error = read_error_q;
    assign status_write_error = write_error_q;
    assign status_bank_conflict = conflict_q;

    // configuration copy
    logic cfg_clk;

    mvp_clock_gate u_cfg_gate (
        .clk(clk),
        .en(started),
        .test_en(scan_en),
        .gclk(cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        cfg <= cfg_in;
    end

endmodule
