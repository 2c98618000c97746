.. ==========================================================================
.. r1_reset_crossings.rst : RTL change for the reset crossings
.. ==========================================================================

==============================================
r1 Reset crossings of the APB bridge and SRAMs
==============================================

1 Faults
========

Three faults were found in release 1.1 and the RTL behind it.

* A write whose setup phase ended just before a short ``rst_n`` pulse was
  executed after the pulse, although its transfer ended with
  ``apb_pslverr``. The bridge raised its request on its copy of the
  core's reset state, which still showed the state from before the pulse.
  The core left reset at the fifth ``clk`` edge after the release because
  its request synchronizer did not show the request yet, and then executed
  it, while the bridge, whose copy now showed the reset, abandoned the
  transfer with ``apb_pslverr``. The base's fault at the release of both
  resets (a write waiting when the bridge leaves its reset) had the same
  cause: a request raised on a copy that did not show the reset.
* The band registers of ``dbf_sequencer`` and its write data and mask
  registers were cleared asynchronously by ``rst_n`` and drove the
  trajectory macro pins directly. ``rst_n`` falling inside the setup
  window of a trajectory write could write part of a word at an address
  that software never chose.
* ``make views`` wrote all three timing models from the nominal
  ``6_final.spef``, so the slow model's wires were 12% lighter and the
  fast model's 12% heavier than sign-off's corners.

2 Changes
=========

* ``dbf_apb`` keeps a record of the core's reset (``reset_taken``). It is
  cleared by ``rst_n`` through a new ``pclk`` reset synchronizer
  (``u_core_reset_pclk``) and set when the bridge's copy shows the core
  in reset with no request open. ``dbf_regs`` keeps the core in reset
  towards the bridge until its synchronizer shows the record. A request
  raised on a stale copy is therefore abandoned before the core can leave
  reset, and the record rises one ``pclk`` cycle after the request falls,
  which lets the core's request synchronizer empty first. With nothing
  open the core leaves reset at the third rising ``clk`` edge after the
  third rising ``pclk`` edge after ``rst_n`` rises. A probe at 115 and
  50 MHz measured 64.8 to 80.1 ns from the rise over 12 phases, inside the
  57.4 to 86.1 ns that doc/interface.rst, section 4.1, gives.
* The read schedule's registers of ``dbf_sequencer`` have no reset and
  clear at the next ``clk`` edge, since every enable term is low in reset.
  A register access takes address, data and mask from the held request
  (``core_address``, ``core_wdata``, ``core_strobe``, stable from before
  the access until after it), and one register per band
  (``access_cycle``) decides the write, so a write caught by ``rst_n``
  either completes at its own address or does not start. The write data
  and mask registers are gone.
* ``make views`` writes copies of ``6_final.spef`` with ``C_UNIT`` at
  1.12 and 0.88 pF and gives each model its own corner's file;
  scripts/timing_model.tcl stops on a SPEF of another scale.

The flight's RTL patch was rebuilt on the new base. The crossing lists of
the constraints, the flow check and both sign-off configurations name
``u_apb.reset_taken``.

3 Tests and checks
==================

The bench's ``resets`` run ends with a reset-pulse test at ``pclk``
periods of 20, 13.05, 20.3 and 34.8 ns (``clk`` at 8.695 ns), since the
sign-off allows at most 12 bench runs.

==========================================  ===============================  ===================
Run or check                                RTL of 46b9fee                   New RTL
==========================================  ===============================  ===================
``resets``, base                            1,206 errors                     pass
``resets``, flight with the new patch       1,171 errors                     pass
1 ns pulse 0.25 to 8 ns after the setup     96 of 96 writes kept their       every write ends
edge, ``pclk`` 20 ns                        value                            with ``apb_pslverr``
                                                                             and reads 0
the same, ``pclk`` 13.05 ns                 7 of 96                          as above
writes waiting across both resets, 50 MHz   7 with ``apb_pslverr`` and       33 of 33 refused
                                            effect                           without effect
scripts/traj_reset_check.py                 fail, 88 registers with an       pass, 91 registers
                                            asynchronous reset behind 560    without one
                                            macro input bits
scripts/timing_model.tcl on the nominal     (not checked)                    fails, as it must
SPEF for the slow corner
==========================================  ===============================  ===================

Some old lines::

    bench: 0x0008 reads 0x000000ef after a write of 0x000000ef with rst_n pulsed 0.25 ns into the access, expected its reset value 0
    beam: beam_valid with no slot in flight
    bench: DELAY[6] reads 0x00000064 after a write of 0x00000064 across both resets, refused, rst_n released 1 pclk cycles after presetn

The sign-off's bench passes 12 of 12 runs, and its mutants catch 29 of 30
(all) and 20 of 20 (control), as before. The survivor is band 1's
trajectory read enable stuck at 1. It only turns a trajectory write into
a write-through, whose data reaches the capture register, which no port
reads before the next read refills it, so no test at the ports can catch
it. The term ``!request`` of the record's set condition was removed in an
own mutant and not caught: with ideal synchronizers the request
synchronizer always empties first, so only metastability could show it.

4 Not covered
=============

* Every write waiting across both resets is now refused, so the
  bench's check that a completed write has taken effect is never
  exercised there.
* The core stays in reset towards the bridge while ``presetn`` is low, or
  ``pclk`` stopped, after an ``rst_n`` pulse, since the record needs the
  bridge's copy. doc/interface.rst, section 5, states that the core leaves
  a reset only while ``pclk`` runs.
* traj_reset_check.py is structural. It does not show that the held
  request is stable around a reset, which rests on the bridge loading its
  held registers only while no request is open.

The layouts of both revisions with this RTL are runs c5 and f8
(runs/README.rst).
