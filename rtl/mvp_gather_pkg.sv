// Lane source selects shared by the gather stages
package mvp_gather_pkg;

    // one-hot source of a lane in the gather's last stage, none set for an unavailable lane
    typedef struct packed {
        logic       zero;
        logic       ctr1;
        logic       ctr0;
        logic       br;
        logic       scratch;
        logic       diag;
        logic       left;
        logic [3:0] above;
    } lane_sel_t;

endpackage
