r01: first synthesis and the choice of LANES
============================================

Slots B and C were first synthesized alone at SS with the project's cell
choice (``LANES`` = 8), beside the first whole-block synthesis, and their
counts were far above the plan's, whose estimate for the whole block at
``LANES`` = 8 is 56,000 cells.

.. list-table::
   :header-rows: 1

   * - Unit, alone
     - Cells
     - Plan
   * - arithmetic (scaling, MVD add)
     - 38,518
     - 5,000
   * - list unit
     - 20,339
     - 9,000

The scaling unit scaled all eight lanes at once: 32 multipliers of 16 by 13
bits, 16 reciprocal tables and 16 distance-factor products. Only one or two
lanes need scaling in a merge list, and at most five in AMVP, so the unit was
made serial: one lane a cycle through one lane's datapath, which keeps every
result bit-exact and costs ``k`` cycles for ``k`` scaled lanes. Slot B fell to
7,491 cells. The first whole-block synthesis with it (working tree before
commit 8c524d1) gave 83,257 cells: ``u_vrf`` 27,742, ``u_mem`` 22,970,
``u_list`` 9,902, ``u_arith`` 7,491, ``u_seq`` 5,233, the rest 9,919. Inside
the whole block the list unit came out at half its count alone. The unit run
had port budgets of its own, and the difference was not analysed further.

``LANES`` stays at 8. At 6 the vector registers, list unit and gather would
lose about a quarter, some 10,000 cells, which still leaves the block well
above 50,000, and the 8-candidate lists of the workload would no longer fit in
one register. The remaining excess over the plan comes from two places that
the plan fixed: the flip-flop neighbour stores (the 32-unit left column and the
64-unit above-left store, 7,500 flops), and the vector registers with five
write ports and six read ports (27,700 cells against 10,000 planned). The
count stays under the locked ceiling of 100,000 cells.

Not run: placement, timing at layout.
