# A named path whose start matches no pin: the path-group report must fail on it
set named {
    {"branch: operands to microcode address" {u_seq/operand_*/CLK} {u_seq/u_ucode*/u_macro/addr_in*}}
    {"no such register" {u_seq/no_such_register*/CLK} ""}
}
