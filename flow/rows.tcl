# Rows around the macros (TAPCELL_TCL). The kit has no tap cells, so the rows are only cut.
#
# With the stock cut, rows began 2.18 um east of u_decide.u_nbr_info, the one SRAM turned to R90, whose array
# well comes close to that edge: the fill cells' NWell stood 1.715 um from the macro's, against the 1.8 um of
# rule NW.b1 (run 13, 55 markers). Rows keep ROW_MACRO_GAP_X from the sides of every macro instead, which moves
# that row start by one site (0.48 um) and the others beside the macros by at most one; the gaps above and below
# the macros stay as cut by default.
cut_rows -halo_width_x $::env(ROW_MACRO_GAP_X)
