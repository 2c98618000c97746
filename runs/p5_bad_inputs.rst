.. ==========================================================================
.. p5_bad_inputs.rst : floorplan and flow checks on faulty inputs
.. ==========================================================================

============================================
p5 checks on faulty copies of the database
============================================

1 Run
=====

Both checks were run on the placed database of p5, and then once on a
copy of it, or of flow/config.mk, with one fault put in by hand. The
copies were made in a scratch folder under build/ and are not kept. The
commands were:

.. code-block:: text

   CHECK_ODB=<database> CHECK_CONFIG=<settings> \
       openroad -exit -no_init scripts/check_floorplan.tcl
   CHECK_ODB=<database> PROJECT_DIR=$PWD [CHECK_SDC=<constraints>] \
       openroad -exit -no_init flow/check_flow.tcl

2 Result
========

Each fault and the first line that the check printed for it are given
below. Every faulty input ended with exit status 1, and the database of
p5 itself passed both checks.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Fault
     - First report line
   * - utilization band set to 30% to 40%
     - ``FAIL utilization: 0.500 is outside 0.30 to 0.40``
   * - top routing layer set to TopMetal1
     - ``FAIL layers: signal routing set to Metal2-TopMetal1, not Metal2-Metal5``
   * - one register moved into the keep-out
     - ``FAIL keepout: cell u_regs.acknowledge$_DFFE_PN0P_ is in the keep-out``
   * - scan_en moved to the north edge
     - ``FAIL pins: scan_en at 1000.0 1832.5 1000.2 1833.3 is off the south edge stretch test_gap (799.84 to 899.52)``
   * - delay line D0 turned to R180
     - ``FAIL macros: g_lane\[0\].u_lane/deskew/line.memory is in orientation R180``
   * - 10,000 cells of lanes 0 and 1 moved into the fence of lanes 2 and 3
     - ``FAIL regions: lanes_2_3 is at 0.779, above 0.60``
   * - scan input of one register opened
     - ``FAIL chains: chain 2 breaks after u_sequencer.write_data\[9\]$_DFFE_PN0P_ (0 scan loads)``
   * - a crossing start point that matches nothing, in a copy of the SDC
     - ``FAIL sdc: [WARNING STA-0349] instance 'u_apb.no_such_register*' not found.``
   * - clock pin of one register opened
     - ``FAIL constrained: Warning: There is 1 unclocked register/latch pin.``
   * - VDD pin of one register opened
     - ``FAIL supply: u_regs.acknowledge$_DFFE_PN0P_/VDD is not connected``
   * - D0 moved 1 um onto D1
     - ``FAIL placement: macro g_lane\[0\].u_lane/deskew/line.memory is off the site and row grid``

3 Finding
=========

The first version of the flow check passed the last case: check_placement
judges standard cells only, and a macro shifted off the grid onto its
neighbour went unreported. The flow check now tests every macro for its
fixed state, the core, the site and row grid and overlap with the others,
and reports both the grid and the overlap in that case.
