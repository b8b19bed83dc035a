// Last gather stage: picks each lane's unit from the registered read data and rebuilds the lane
module mvp_gather_crossbar (
    input  mvp_gather_pkg::lane_sel_t [3:0] sel,
    input  logic [3:0][63:0]                above_mv,
    input  logic [3:0][13:0]                above_mode,
    input  logic [3:0][77:0]                left_unit,
    input  logic [77:0]                     diag_unit,
    input  logic [95:0]                     scratch_data,
    input  logic [1:0][95:0]                col_data,
    input  logic [95:0]                     col_hold_data,
    output mvp_pkg::lane_t [3:0]            lane
);

    // Each source counts only with its stored avail bit, so an unavailable unit gives a zero
    // lane. The collocated sources come straight from registers beside their macros and pass
    // one AND-OR level here.
    for (genvar index = 0; index < 4; index++) begin : g_lane
        logic [77:0] spatial;
        logic [95:0] col;
        logic [3:0]  take_above;
        logic        take_left;
        logic        take_diag;
        logic        take_scratch;
        logic        take_br;
        logic        take_ctr0;
        logic        take_ctr1;
        logic        take_spatial;
        logic        take_col;
        logic [77:0] scratch_unit;

        assign scratch_unit = {scratch_data[78:77], scratch_data[75:0]};

        for (genvar bank = 0; bank < 4; bank++) begin : g_bank
            assign take_above[bank] = sel[index].above[bank] & above_mode[bank][13];
        end

        assign take_left = sel[index].left & left_unit[index][77];
        assign take_diag = sel[index].diag & diag_unit[77];
        assign take_scratch = sel[index].scratch & scratch_data[78];
        assign take_br = sel[index].br & col_hold_data[78];
        assign take_ctr0 = sel[index].ctr0 & col_data[0][78];
        assign take_ctr1 = sel[index].ctr1 & col_data[1][78];
        assign take_spatial = |{take_above, take_left, take_diag, take_scratch};
        assign take_col = take_br | take_ctr0 | take_ctr1;

        always_comb begin
            spatial = '0;
            for (int bank = 0; bank < 4; bank++) begin
                spatial |= {78{take_above[bank]}} & {above_mode[bank], above_mv[bank]};
            end
            spatial |= {78{take_left}} & left_unit[index];
            spatial |= {78{take_diag}} & diag_unit;
            spatial |= {78{take_scratch}} & scratch_unit;
        end

        assign col = ({96{take_br}} & col_hold_data)
                   | ({96{take_ctr0}} & col_data[0])
                   | ({96{take_ctr1}} & col_data[1]);

        // spatial lanes get td0 = 2 and td1 = 0, the ZERO lane uses list 0 only
        assign lane[index][63:0] = spatial[63:0] | col[63:0];
        assign lane[index][71:64] = spatial[71:64] | col[71:64];
        assign lane[index][72] = spatial[72] | col[72] | sel[index].zero;
        assign lane[index][75:73] = spatial[75:73] | col[75:73];
        assign lane[index][76] = take_col;
        assign lane[index][77] = spatial[76] | col[77];
        assign lane[index][78] = spatial[77] | col[78] | sel[index].zero;
        assign lane[index][79] = 1'b0;
        assign lane[index][87:80] = col[87:80] | {6'd0, take_spatial, 1'b0};
        assign lane[index][95:88] = col[95:88];
    end

endmodule
