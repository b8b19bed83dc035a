// Shared types, field positions and op codes
package mvp_pkg;

    localparam int LANE_BITS = 96;
    typedef logic [LANE_BITS-1:0] lane_t;

    // lane fields
    localparam int MV0_X = 0;
    localparam int MV0_Y = 16;
    localparam int MV1_X = 32;
    localparam int MV1_Y = 48;
    localparam int MODE = 64;
    localparam int M_REF0 = 64;
    localparam int M_REF1 = 68;
    localparam int M_USE0 = 72;
    localparam int M_USE1 = 73;
    localparam int M_LT0 = 74;
    localparam int M_LT1 = 75;
    localparam int M_COL = 76;
    localparam int M_INTRA = 77;
    localparam int M_AVAIL = 78;
    localparam int M_TD0 = 80;
    localparam int M_TD1 = 88;

    // record types
    localparam logic [3:0] REC_PU = 4'd1;
    localparam logic [3:0] REC_CTU = 4'd2;
    localparam logic [3:0] REC_END = 4'd3;

    // record copy taken by each operation at issue
    typedef struct packed {
        logic [9:0]  x0;
        logic [9:0]  ctu_row;
        logic [15:0] row_index;
        logic [15:0] fill_index;
        logic [15:0] wb_index;
        logic [4:0]  x;
        logic [4:0]  y;
        logic [4:0]  w_m1;
        logic [4:0]  h_m1;
        logic        merge;
        logic [2:0]  merge_idx;
        logic        mvp0;
        logic        mvp1;
        logic        use0;
        logic        use1;
        logic [3:0]  ref0;
        logic [3:0]  ref1;
        logic        intra;
        logic [15:0] mvd0_x;
        logic [15:0] mvd0_y;
        logic [15:0] mvd1_x;
        logic [15:0] mvd1_y;
    } rec_t;

    // configuration copied into the core at each start
    typedef struct packed {
        logic [2:0]  ctu_log2;
        logic [3:0]  num_ref_m1;
        logic [10:0] pic_width;
        logic [23:0] col_base;
        logic [23:0] wb_base;
        logic [23:0] row_base;
        logic [31:0][7:0] distance;
    } cfg_t;

    // one vector slot of a microword
    typedef struct packed {
        logic [4:0]  op;
        logic [1:0]  vd;
        logic [1:0]  va;
        logic [1:0]  vb;
        logic [20:0] imm;
    } slot_t;

    // slot A op codes
    localparam logic [4:0] A_GATHER = 5'd1;
    localparam logic [4:0] A_STORE = 5'd2;
    localparam logic [4:0] A_SEED = 5'd3;
    localparam logic [4:0] A_COLFILL = 5'd4;
    localparam logic [4:0] A_COLSWAP = 5'd5;
    localparam logic [4:0] A_WBFLUSH = 5'd6;
    localparam logic [4:0] A_ROWLOAD = 5'd7;
    localparam logic [4:0] A_ROWSAVE = 5'd8;

    // slot B op codes
    localparam logic [4:0] B_SCALE = 5'd1;
    localparam logic [4:0] B_MVDADD = 5'd2;

    // slot C op codes
    localparam logic [4:0] C_PRUNE = 5'd1;
    localparam logic [4:0] C_SORT = 5'd2;
    localparam logic [4:0] C_FILLZ = 5'd3;
    localparam logic [4:0] C_SELECT = 5'd4;
    localparam logic [4:0] C_CONCAT = 5'd5;
    localparam logic [4:0] C_MEDIAN = 5'd6;
    localparam logic [4:0] C_SEND = 5'd7;
    localparam logic [4:0] C_MOVE = 5'd8;
    localparam logic [4:0] C_CLEAR = 5'd9;

    // control kinds
    localparam logic [3:0] K_NEXT = 4'd0;
    localparam logic [3:0] K_JUMP = 4'd1;
    localparam logic [3:0] K_BRANCH = 4'd2;
    localparam logic [3:0] K_RECV = 4'd3;
    localparam logic [3:0] K_SETMASK = 4'd4;
    localparam logic [3:0] K_HALT = 4'd5;
    localparam logic [3:0] K_SYNC = 4'd6;

    // memory port requests
    typedef enum logic [1:0] {
        MP_FILL = 2'd0,
        MP_WBFLUSH = 2'd1,
        MP_ROWLOAD = 2'd2,
        MP_ROWSAVE = 2'd3
    } mp_kind_t;

endpackage
