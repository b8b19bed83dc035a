// Lane comparison shared by PRUNE and the branch conditions
module mvp_lane_equal (
    input  mvp_pkg::lane_t a,
    input  mvp_pkg::lane_t b,
    output logic           equal
);

    import mvp_pkg::*;

    logic both_available;
    logic use_differs;
    logic list0_differs;
    logic list1_differs;

    // Kept to one XOR level and OR trees, because the branch compare feeds the next
    // microcode address within the same cycle.
    assign both_available = a[M_AVAIL] & b[M_AVAIL];
    assign use_differs = (a[M_USE0] ^ b[M_USE0]) | (a[M_USE1] ^ b[M_USE1]);
    assign list0_differs = (|(a[MV0_X +: 32] ^ b[MV0_X +: 32])) | (|(a[M_REF0 +: 4] ^ b[M_REF0 +: 4]));
    assign list1_differs = (|(a[MV1_X +: 32] ^ b[MV1_X +: 32])) | (|(a[M_REF1 +: 4] ^ b[M_REF1 +: 4]));

    assign equal = both_available & !use_differs & !(a[M_USE0] & list0_differs) & !(a[M_USE1] & list1_differs);

endmodule
