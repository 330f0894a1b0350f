Sign-off 1 and 2: the first whole runs on the routed macro
==========================================================

The routed full-size macro (commit 54a57d5, 42,069 synthesized cells, S =
236.52 um) went through the whole sign-off command in both modes and all
three corners. The first run passed 24 checks and failed five.

Failures of the first run
-------------------------

::

    FAIL  structure  latch | 1 latches not listed under [[allow]]: scan_lockup_0_0
    FAIL  ir         drop/VDD | 3.3147 % (at most 3), 23.2 mV at u_block_stage.g_ca[1].u_ca.u_macro
                     drop/VSS | 3.2233 % (at most 3), 22.6 mV at u_block_stage.g_ca[1].u_ca.u_macro
    FAIL  slack      hold/shift/SS | -0.083904 ns, u_reg_file.pub_cfg[30] to u_cfg_sync.cfg_shadow[30]/D;
                     140 of 13800 endpoints miss
    FAIL  mutants    all | 80 % (at least 85), 24 of 30 caught
    ERROR record     runs/signoff.csv has no row for aqe

Diagnosis and fixes
-------------------

* The lockup latch that the stitch puts where chain 1 passes from
  ``ring_clk`` to ``clk`` is a real latch, and is now listed under
  ``[[allow]]`` with its reason. The two rows that allowed the unstitched
  scan ports matched nothing once the chains were stitched, and are gone.
* Every node above 8 mV of drop lay on the two column-accumulator SRAMs at
  the south edge, at 22 to 23 mV against at most 8 mV elsewhere. Their M4
  supply pins met the SRAM grid's M5 straps at a 5.4 um pitch, three straps a
  macro. At a 2.7 um pitch the drop passes.
* In shift mode both clocks run at 10 ns from one tester clock, so the
  functional crossings between ``clk`` and ``ring_clk`` were timed for hold
  as if synchronous. With ``scan_en`` high no flip-flop captures its D pin,
  so the shift constraints now drop hold on D-pin paths between the two
  clocks, and keep the chains' own crossing through the lockup latch.
* The mutant survivors went to the bench, with tests written from the
  specification.

The second run, with these fixes, passed structure, ir and every slack item
that the first had failed. Its other figures follow in the table of runs.
