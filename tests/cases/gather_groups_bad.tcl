# Groups for stage_slack.tcl whose capture registers do not exist: the report must fail
set groups {
    {"availability stage" {u_gather/issue_} {u_gather/no_such_register}}
}
