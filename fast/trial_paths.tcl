# Named paths of the 1 GHz trial, for scripts/path_groups.tcl: {name from to}, each a pin
# pattern list (port: for ports) or "" for any
set named {
    {"branch: operands to microcode address" {u_seq/operand_*/CLK} {u_seq/u_ucode*/u_macro/addr_in*}}
    {"branch: any start to microcode address" "" {u_seq/u_ucode*/u_macro/addr_in*}}
    {"SRAM read: microcode" {u_seq/u_ucode*/u_macro/rd_out*} ""}
    {"SRAM read: above-row MVs" {u_mem/u_nbr/*u_above_mv*/u_macro/rd_out*} ""}
    {"SRAM read: above-row modes" {u_mem/u_nbr/*u_above_mode*/u_macro/rd_out*} ""}
    {"SRAM read: collocated MVs" {u_mem/u_col/*u_col_mv*/u_macro/rd_out*} ""}
    {"SRAM read: collocated modes" {u_mem/u_col/*u_col_mode*/u_macro/rd_out*} ""}
    {"SRAM read: candidate scratch" {u_mem/u_scratch/*/u_macro/rdata_out*} ""}
    {"gather: availability stage" {u_mem/u_gather/issue_*/CLK}
        {u_mem/u_gather/read_sel*/D u_mem/u_gather/above_rd_*/D u_mem/u_gather/left_rd_*/D
         u_mem/u_gather/diag_rd_*/D u_mem/u_gather/scratch_r*/D u_mem/u_gather/bank_conflict*/D}}
    {"gather: collocated stage, range check" {u_mem/u_col/*rdata*/CLK u_mem/u_col/rd_hold_data*/CLK} ""}
    {"m_axi_awready" {port:m_axi_awready} ""}
    {"m_axi_wready" {port:m_axi_wready} ""}
    {"m_axi_bvalid, bresp" {port:m_axi_bvalid port:m_axi_bresp*} ""}
    {"m_axi_arready" {port:m_axi_arready} ""}
    {"m_axi_rvalid, rlast, rresp" {port:m_axi_rvalid port:m_axi_rlast port:m_axi_rresp*} ""}
    {"m_axi_rdata" {port:m_axi_rdata*} ""}
}
