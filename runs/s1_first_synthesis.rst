.. ==========================================================================
.. s1_first_synthesis.rst : first synthesis of the full-size RTL
.. ==========================================================================

=================================
S1 First synthesis, flow recipe
=================================

1 Run
=====

The full-size RTL (eight lanes, ``FD_TAPS`` = 4, 12 macros) was synthesized
by the flow's stock script with ``ABC_AREA`` = 1, ``REMOVE_ABC_BUFFERS`` = 1
and the Kogge-Stone adder map, against the IHP SG13G2 slow library.

2 Result
========

The counts from ``synth_stat.txt`` are given below.

==================================  ==============
Figure                              S1
==================================  ==============
Cells, whole design                 127,043
Cells per lane                      12,827 to 13,189
Standard-cell area                  1.736 mm2
Flip-flops                          about 13,200
==================================  ==============

The cell count is four times the specification's estimate of about 31,000
and over the sign-off bar of 93,000 synthesized cells (1.5 times the
locked planned size of 62,000). The report shows why: 20,000 XOR and XNOR
cells and 9,500 NAND and NOR cells make up the 84 array multipliers, since
the kit has no full-adder cell, and the adders are mapped as Kogge-Stone
trees.

3 Cause and fix
===============

The oversampled bank (doc/design_review.rst, N1) doubles the products per
lane against the first plan: 84 multipliers in place of 42. Each 12 by 12
array multiplier without a full-adder cell costs 700 to 900 cells. The
flow's adder map and its ABC scripts, which size for delay, then add a
third. The next synthesis (S2) maps the multipliers with Booth encoding,
keeps ripple adders and uses Yosys's own ABC mapping with the clock period
as the delay target.
