=================================================
Metal revision 2, make signoff in one go (run 35)
=================================================

Run 35 built commit de50c85 (release 1.4's RTL, metal revision 2 on
release 1.3's layout) in a clean clone with an empty build folder, by
``make signoff THREADS=8`` from start to end in one call. ``make
atpg-repeat THREADS=4`` ran beside it on the same build once the
patterns and the STIL were written, and ``signoff run
signoff/limpkin_fec.toml --release --out build/signoff_release -j 4``
ran on the same layout once the first sign-off was done. Run 34 had run
the steps after sign-off from a script, so this is the first time the
recipe ran through.

The layout is the one of run 34: the base GDS matched run 33's SHA-256,
the change list moved the same 30 pins, and every figure that sign-off
records is the same as in run 34.

Steps and times
===============

The times come from the build's own files (each step's first and last
output), to the minute where a step writes no log of its own. From 8 to
40 minutes in, ``make atpg-repeat`` and the ``--release`` sign-off ran
beside the build and slowed the netlist checks.

.. list-table::
   :header-rows: 1

   * - step of ``make signoff``
     - time
   * - release 1.3's sources from the history and its layout, GDS checked
       against run 33's SHA-256
     - 89 s
   * - the change list, finish, GDS merge, release 1.4's synthesis and
       the placed netlist with the same list
     - 22 s
   * - sign-off (``-j 8``)
     - 1,192 s
   * - eq-release and eq-revision
     - 62 s
   * - scan patterns and STIL
     - 16 min
   * - netlist checks without delays
     - 16 min
   * - netlist checks with SS and FF delays
     - 15 min
   * - grader cross-check (335 faults, all confirmed)
     - 59 min
   * - SRAM margin
     - 9 min
   * - hand-off views, read-back (26 of 26 steps), second build (28 views
       the same), test views
     - 32 min
   * - IDCODE bit trial
     - under a minute
   * - bad inputs of the routed checks
     - 11 min
   * - the whole of ``make signoff`` (exit 0)
     - 10,921 s
   * - ``make atpg-repeat`` beside it (4 test views the same)
     - 988 s
   * - ``signoff run --release`` beside it (``-j 4``)
     - 2,061 s

Every step passed: 10,617 patterns with no mismatch and a spread of each
kind with SS and FF delays; scan shift through 16 chains, capture, reset
(IDCODE 0x24C46001 and CONFIG 0x210 by value) and BIST, clean and with a
fault in each macro kind, within 2,675 core cycles, without and with SS
and FF delays; SRAM margin with no miss; and every bad input refused.

Sign-off
========

.. code-block:: text

   make signoff:
   SIGNOFF OPEN limpkin_fec (not signed off): 30 passed; open: equiv; not applicable: antenna, rebuilt, levels
   --release:
   ERROR equiv        5 of 6 items passed, 652 s
           error registers: 6 of 9449 registers' next states are undecided: u_rs.u_decoder.u_chien.lane_denominator[23],
           u_rs.u_decoder.u_chien.lane_numerator[15], u_rs.u_decoder.u_chien.lane_numerator[18], ...
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL limpkin_fec (not signed off): 30 passed; failed: equiv; not applicable: antenna, rebuilt, levels
   figures: synth_cells=50619 die_area_um2=33304 power_mw=76.162 setup_slack_ns=0.036021 hold_slack_ns=0.014088
            timed_endpoints=81904 exceptions=15 excepted_endpoints=6916

Under ``--release`` the pending row does not hold, so the equiv check's
six undecided registers fail it, and release 1.4 was not made. Every
other check passed in both runs, the record among them.

The equivalence check
=====================

We ran sign-off's equiv check alone (``--only equiv``, each with its own
``--out``) on the build of the working checkout, whose DEF, GDS and
synthesis are byte for byte those of the clean clone, with four netlists
in ``files.synth``. A copy of the configuration differed only
in that line:

.. list-table::
   :header-rows: 1

   * - ``files.synth``
     - cells
     - undecided
     - differ
   * - release 1.4's synthesis, as committed
     - 50,619
     - 6 Chien registers
     - none
   * - release 1.4 synthesized with release 1.3's operator choices
     - 50,586
     - 7 Chien registers
     - none
   * - release 1.4 synthesized with only the rewrites that are easiest
       to prove
     - 51,713
     - 32 Chien registers
     - none
   * - release 1.3's own synthesis (a control)
     - 51,008
     - none
     - ``u_regs.s_axil_rdata[9]``, ``u_tap.data_shift[28]``,
       ``u_tap.data_shift[29]``

The control shows that the check decides every Chien register when the
two netlists share their structure, and that the patched layout differs
from release 1.3's synthesis at exactly the three registers that the
revision changes (CONFIG bit 9 and IDCODE bits 28 and 29, the moved
version bits). The check's SAT limit, in the command line that it
leaves in its folder, is the same at patience 1 and 4. The row in
``signoff/pending`` says so, and ``make eq-release`` stands in: it
proved the final netlist equal to release 1.4's RTL in this run too.
``tools/equivalence_log.rst`` keeps the synthesis settings of each
trial.

IDCODE bits
===========

``make id-bit-trials`` (commit 02d47f8, on this layout in the working
checkout) changed each of the 15 IDCODE bits alone in a copy of the
final layout. Every change routed with 0 violations and moved no cell.

.. code-block:: text

   bit              nets changed  layers
   version:0        3             M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
   version:1        2             M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
   version:2        2             M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
   version:3        2             M1 M2 M3 M4 M5 M6 VIA12 VIA23 VIA34 VIA45 VIA56
   manufacturer:0   2             M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45
   manufacturer:1   2             M1 M2 M3 VIA12 VIA23
   manufacturer:2   2             M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
   ...
   manufacturer:10  2             M1 M2 M3 M4 M5 VIA12 VIA23 VIA34 VIA45

Two nets change in each trial, the bit's net and the open net of the
cell that it leaves. Version bit 0 also moved the wire of manufacturer
bit 7's net (``_012752_``).

What else changed after the build
=================================

The lite master's read tasks were merged (commit cb414b9) after this
build. The 12 runs of the top-level bench and the RTL reset bench gave
the same logs, line for line, before and after the change; sign-off's
bench check in this run ran the bench of de50c85.

Views
=====

These are the views that a release 1.4 would hand off, as ``make signoff``
built them in this run (``build/limpkin_fec/handoff/MANIFEST.tsv`` and
``handoff_test/MANIFEST.tsv``). The second build of the hand-off views
and ``make atpg-repeat`` gave every one byte for byte. They are not a
release, since sign-off did not pass.

.. code-block:: text

   limpkin_fec.gds                89,131,596  b58cbf649708327c868a0288bb5d09d4f24f3e4314f464c7f337229aa3bd5f93
   limpkin_fec.lef                 1,629,588  a36cfb164520065728e89173a51fcfe270e6580e1ccce8f8964602ee5f087c1f
   limpkin_fec.v                   7,452,291  5c499df9fa7f65b2954dbf1b949d9254497fc33db262f088a64490598945bc34
   limpkin_fec_SS.spef           103,812,727  79c4785ec1093e888830cf836b20a59b020c78b8069006d9262fad803a7bee98
   limpkin_fec_TT.spef           103,812,727  79c4785ec1093e888830cf836b20a59b020c78b8069006d9262fad803a7bee98
   limpkin_fec_FF.spef           103,812,727  79c4785ec1093e888830cf836b20a59b020c78b8069006d9262fad803a7bee98
   limpkin_fec_func_SS.lib           616,572  e316d9d2416050921412e15587544e2d1d59416638dd32eeef681a20cc736069
   limpkin_fec_func_TT.lib           624,414  a1bbc6bfb8b341c43b1b7d2a34e2b6d9fe31b0869ca23b13b0b40f633d57595d
   limpkin_fec_func_FF.lib           626,575  dc5c918bfd56d090c1bc35ec3a95fe716e0fdd23d1b0614047fcdc49c0ba524b
   limpkin_fec_shift_SS.lib          546,017  61704b8c6409ac62b27c484670482566584d892c0f1193de67b68eb822f01c09
   limpkin_fec_shift_TT.lib          556,933  e2fe3451adb8f936fa2189101cfc256d066f8e79e2d62ecdebeed6702a581278
   limpkin_fec_shift_FF.lib          561,541  8ae118840837e2fcbe2986018d4c6a70658ebaa82646155b17374149a0566b59
   limpkin_fec_func_SS.sdc           128,738  ca4f086debf57703f29b77045ca6e072138133a7f746b70e02e1802dfcf5d3ca
   limpkin_fec_func_TT.sdc           125,070  b4628fc64cc2631c9a23a7563ae249486fd022e6ae32c5bef71efa7914f9ea55
   limpkin_fec_func_FF.sdc           128,076  765f8c1454072c776a8d9cd4acf3d51cf169e711cb2ed19e1ebec15cc2225da8
   limpkin_fec_shift_SS.sdc           64,592  996377335ce46dc33837caa60d7549044f236c20c13e8ab720da2481ac553cc1
   limpkin_fec_shift_TT.sdc           63,894  c9b9a0e86806ec595086036989a7e9b2e3f5b241a59f54e0ccb14aa58c36553b
   limpkin_fec_shift_FF.sdc           64,470  615a091928f4f2929ca73e0164b9817875b907d39decab2cc77709bb83eb4159
   limpkin_fec_capture_SS.sdc        128,738  33efbdc0eb1352a19dbd9002dca65eebf01e316a23699313ccfae91defd75e6d
   limpkin_fec_capture_TT.sdc        125,070  9196f1e57bd8a264f95e68901e838c1df8856c1be7f7b9291ddba0b8a76e07ba
   limpkin_fec_capture_FF.sdc        128,076  b64ec0dd9dadac4aee8e8977ab5ec17ad23ca761bb1f2204fb1c0355b7fe4ed7
   limpkin_fec_bist_SS.sdc           128,799  e9ae09b28b550b46044f8222a01c1e2e20592b99934c0c5faf82e60a848ca5b3
   limpkin_fec_bist_TT.sdc           125,131  450a14e6bd826fc2153e611ce3c3e61008142696bcc709395d1d1eac0fde14bd
   limpkin_fec_bist_FF.sdc           128,137  5bd71b138dd29dcfba422138d5bfdc0c390aee1ec5ff4e1ceadcec0e36421bb1
   limpkin_fec_scan_chains.tsv       750,197  aa51a5fd4dc9a58d7cab21a336318eb1b52f86eb7414986ee8a240470493efb8
   limpkin_fec_scan.def              691,977  7eee7a6da5de0e75cb4e68611513b82bb2919c23386ffdab6397d896fbaa69e2
   limpkin_fec_spares.tsv            100,842  97accd5164471677607e4f59372766edab66bea24ce014318f543c5534d9823b
   limpkin_fec_mask_changes.tsv        1,339  a382130fac94b59ad3cbf763c875c227ad59b1ad62f91311fe07b4b1e44b5995
   limpkin_fec.stil              214,422,379  c01d561e6fa5a41d16a1a220958e08c739be2ca40b6dba38f9f271a9d6ebc93e
   limpkin_fec.pat               205,557,494  60b92d8e0378b96fabca5392eaf9f1f0c2607226273ac6f493c29a38d9c0354a
   faults.tsv                     44,828,497  572c42bab26d6c581d086bb60891993e735cfeb3c0836a1c4d86451b8a2a6827
   atpg_report.txt                     8,619  5670ca20e867310c5d8b265e57afad9365e8e6162d23524c5f6baac3b9c80c86
