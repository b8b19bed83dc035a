# Register groups of the gather's first stage, for scripts/stage_slack.tcl
#   availability stage: issue registers to the read registers that the address stage feeds
#   issue capture:      every path into the issue registers of the codes, which the partner
#                       rules lengthen
#   record fields:      every path into the issue registers of x, y, w_m1 and h_m1, whose
#                       sources the rules read
set groups {
    {"availability stage" {u_gather/issue_} {u_gather/(read_sel|above_rd_|left_rd_|diag_rd_|scratch_r|bank_conflict)}}
    {"issue capture" {} {u_gather/issue_code\[}}
    {"record fields" {} {u_gather/issue_(x|y|w_m1|h_m1)\[}}
}
