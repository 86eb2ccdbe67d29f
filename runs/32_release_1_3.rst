==========================================
Release 1.3, first release build (run 32)
==========================================

Run 32 built commit 1de9a2e as release 1.3: the spare cells, the
metal-programmable IDCODE, the constraint views timed as sign-off times
them and the BIST pattern, on run 29's layout (RTL 1f51283, layout
settings of 560bef3). That commit and this record did not reach the
repository: the machine that held them was shut down before they landed.
Its one change, the grader cross-check's budget, was committed again as
3e49e09, and release 1.3 is that commit, built again from a clean clone
on a new machine in run 33 (``runs/33_release_1_3.rst``), which compares
its views with the ones listed here. This record is kept as the run it
was. It was built in a clean clone with an empty build folder, inside the
project's workspace so that the sign-off compares the lock, by ``make
signoff THREADS=8`` in one go (11,024 s), with ``make atpg-repeat
THREADS=8`` beside it on the same build once the grader cross-check had
ended. ``signoff run
signoff/limpkin_fec.toml --release -j 4 --out build/signoff_release``
ran on that build too, once ``make signoff``'s own sign-off had passed.

A first attempt, a clean clone of e9341f2 built the same way, stopped in
the grader cross-check after 7,529 s:

.. code-block:: text

   baseline without a fault, patterns 0..10579: no verdict: no result within 900 s
   NO VERDICT fault 123682 _072354_ A3 sa0: no result within 900 s
   GRADER FAIL the run without a fault did not pass, 1 runs without a verdict

Both runs apply all 10,580 patterns: the run without a fault does by
design, and fault 123682 is a stuck-at fault that only the BIST pattern at
the end of the file detects, drawn among the usual stuck-at draws. The
pattern bench applies the same set in a few minutes alone, but beside 11
other jobs each run took longer than the cross-check's 900 s. The other
334 runs agreed with their claims. Commit 1de9a2e gives each run the
pattern bench's 1,800 s budget and changes nothing else. Everything that
attempt ran before the cross-check passed, with the same figures as
below, and its ``make atpg-repeat`` found all four test views the same
(986 s).

Sign-off
========

.. code-block:: text

   make signoff:          SIGNOFF PASS limpkin_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run --release: SIGNOFF PASS limpkin_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Both runs passed the lock and the record check, which compares the run
with ``runs/signoff.csv`` from run 29: setup +36.0 ps at SS, hold +14.1
ps at FF, 76.16 mW at the peak window, drop 1.14% on VDD and 1.76% on
VSS, DRC, LVS and router 0, five planted faults caught, 6,910 endpoints
under exceptions. The layout repeated run 29's byte for byte
(``final.gds`` 2a8df418..., ``9_final.v`` a7aff020...). ``make
eq-release`` proved the final netlist, with ``test_mode`` and ``scan_en``
at 0, equivalent to release 1.0's RTL.

The table of each main figure for releases 1.2 and 1.3 and why it moved
is in run 29's record. The release build repeated every figure there.

Hand-off views
==============

``make handoff`` wrote 27 views, and ``make handoff-manifest`` built them
again from the same database and found all 27 the same byte for byte. The
three SPEF files hold one RC set and are equal.

.. list-table:: Hand-off views of release 1.3
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``limpkin_fec.gds``
     - 89,116,596
     - 2a8df4189edd5e404538f75672def958028e0dd31a2848cdf449ff886fd5368b
   * - ``limpkin_fec.lef``
     - 1,629,395
     - 466fbb090e17e4a739e5be918b3de224fc203169efb4a0d70ce2d70a1f3a5258
   * - ``limpkin_fec.v``
     - 7,452,064
     - b1bb6fd0676219cdc5e321b2b4cdb81e498080c2a9f5da24edc9ac929577e64c
   * - ``limpkin_fec_SS.spef``, ``_TT.spef``, ``_FF.spef`` (one RC set)
     - 103,783,694 each
     - ba4e1210b31bb9ea65a5419c2e93adb884dba40d991f8de2366cbf113b05c49c
   * - ``limpkin_fec_func_SS.lib``
     - 616,466
     - 25e9edd9a1738b42fa598f8467ffcf538aa5ab318364a8aa11673cd62c059387
   * - ``limpkin_fec_func_TT.lib``
     - 624,397
     - d7c265b0b837fe8a0c4e61adf11a9ed89479b8132a76b1001d79e28393ae20f6
   * - ``limpkin_fec_func_FF.lib``
     - 626,211
     - 26b97ee864ce478a4b2cd55166c0dd331c5a96428bdf15e2309c0e9bdb929e28
   * - ``limpkin_fec_shift_SS.lib``
     - 546,000
     - 5c2ba4b2b0a1b90302531cc95907b316cd21f69150c2047e66f50259ca38f99d
   * - ``limpkin_fec_shift_TT.lib``
     - 556,953
     - 9b070df594e8e64286db0fbf9163b9fc7020526dc1f7ba53621b4c450227b90b
   * - ``limpkin_fec_shift_FF.lib``
     - 561,232
     - 598c40148328fb57f69cbb18a376537cc7e78c31141b1fb514d85054280b0136
   * - ``limpkin_fec_func_SS.sdc``
     - 125,398
     - 3381fd4e6086dc839749167f0cc8dab613710c82076d6de54d2c03e313a5a1d8
   * - ``limpkin_fec_func_TT.sdc``
     - 128,076
     - a79cadf5522d57adedaaf3ec068842e659083d44eae242021da8922d80f1c2cf
   * - ``limpkin_fec_func_FF.sdc``
     - 129,412
     - c44fd547fa9558ec3c88764002bf723bcfab485c4062a06c01005716f11135bf
   * - ``limpkin_fec_shift_SS.sdc``
     - 63,952
     - 6699031cd71fa518223dd183cc9d3f23889db909b87a10fc24d07769246c8e7d
   * - ``limpkin_fec_shift_TT.sdc``
     - 64,470
     - 6e69980d5e792f3c3d1ded4fcea2c12942027cde8856fb5f59eb76bef7c45987
   * - ``limpkin_fec_shift_FF.sdc``
     - 64,726
     - 8647f2a47eb90503f62be7f2b77c7ef4f03299953e16768f984baf7eceafb943
   * - ``limpkin_fec_capture_SS.sdc``
     - 125,398
     - c394488561c1a0a978fe63936a28afe313b3d235464638a0910ed08ed7935157
   * - ``limpkin_fec_capture_TT.sdc``
     - 128,076
     - 2ffeb629024dd3f6c2248cbd35d6b8addeb2961a49b28189c90514b7f5489ed9
   * - ``limpkin_fec_capture_FF.sdc``
     - 129,412
     - 69cc5f5ad6bbd9dcb232dfe9623d12bb987594f9f3239656606070c9e26f1b38
   * - ``limpkin_fec_bist_SS.sdc``
     - 125,459
     - 53ffba3e8675fcd6cc411120b1a8a23ac4118e431e5b6d349edfdbbd8e03f9ec
   * - ``limpkin_fec_bist_TT.sdc``
     - 128,137
     - 3a45ec43f6b10ce5d8fb156393007b10c25cad07fa3c99bf04f2696d78e0b1e9
   * - ``limpkin_fec_bist_FF.sdc``
     - 129,473
     - 1d2bf5c8d2e69cb8536f6f7b4390bdb7da9d200652d8119d15969a111529ca84
   * - ``limpkin_fec_scan_chains.tsv``
     - 750,197
     - aa51a5fd4dc9a58d7cab21a336318eb1b52f86eb7414986ee8a240470493efb8
   * - ``limpkin_fec_scan.def``
     - 691,977
     - 7eee7a6da5de0e75cb4e68611513b82bb2919c23386ffdab6397d896fbaa69e2
   * - ``limpkin_fec_spares.tsv``
     - 96,082
     - 11523e65bc667f4038a32044dbd317393debfd0844e97ab033fbd6ac5eeba86d

``make handoff-check`` read every view back and ran all 26 steps, every
one passing. The netlist, SPEF and SDC gave sign-off's worst setup and
hold slack within 5 ps in every mode at every corner:

.. code-block:: text

   PASS func SS setup: 36.0 ps here, 36.0 ps at sign-off, -0.0 ps, within 5 ps
   PASS func SS hold: 40.7 ps here, 40.7 ps at sign-off, -0.0 ps, within 5 ps
   PASS func TT setup: 255.3 ps here, 255.3 ps at sign-off, -0.0 ps, within 5 ps
   PASS func TT hold: 24.4 ps here, 24.4 ps at sign-off, +0.0 ps, within 5 ps
   PASS func FF setup: 302.3 ps here, 302.3 ps at sign-off, +0.0 ps, within 5 ps
   PASS func FF hold: 14.1 ps here, 14.1 ps at sign-off, +0.0 ps, within 5 ps
   PASS shift SS setup: 226.2 ps here, 226.2 ps at sign-off, -0.0 ps, within 5 ps
   PASS shift SS hold: 40.7 ps here, 40.7 ps at sign-off, -0.0 ps, within 5 ps
   PASS shift TT setup: 452.4 ps here, 452.4 ps at sign-off, -0.0 ps, within 5 ps
   PASS shift TT hold: 25.0 ps here, 25.0 ps at sign-off, -0.0 ps, within 5 ps
   PASS shift FF setup: 562.9 ps here, 562.9 ps at sign-off, -0.0 ps, within 5 ps
   PASS shift FF hold: 14.1 ps here, 14.1 ps at sign-off, +0.0 ps, within 5 ps
   PASS capture SS setup: 36.0 ps here, 36.0 ps at sign-off, -0.0 ps, within 5 ps
   PASS capture SS hold: 40.7 ps here, 40.7 ps at sign-off, -0.0 ps, within 5 ps
   PASS capture TT setup: 255.3 ps here, 255.3 ps at sign-off, -0.0 ps, within 5 ps
   PASS capture TT hold: 24.4 ps here, 24.4 ps at sign-off, +0.0 ps, within 5 ps
   PASS capture FF setup: 302.3 ps here, 302.3 ps at sign-off, +0.0 ps, within 5 ps
   PASS capture FF hold: 14.1 ps here, 14.1 ps at sign-off, +0.0 ps, within 5 ps
   PASS bist SS setup: 36.0 ps here, 36.0 ps at sign-off, -0.0 ps, within 5 ps
   PASS bist SS hold: 40.7 ps here, 40.7 ps at sign-off, -0.0 ps, within 5 ps
   PASS bist TT setup: 261.6 ps here, 261.6 ps at sign-off, +0.0 ps, within 5 ps
   PASS bist TT hold: 24.4 ps here, 24.4 ps at sign-off, +0.0 ps, within 5 ps
   PASS bist FF setup: 305.8 ps here, 305.8 ps at sign-off, +0.0 ps, within 5 ps
   PASS bist FF hold: 14.1 ps here, 14.1 ps at sign-off, +0.0 ps, within 5 ps

It also read the 16 chains from the scan DEF in the table's order and the
960 spare cells (840 gates, 120 tie cells) on the final database as the
spare table lists them.

Test views
==========

``make atpg`` (seed 1, 8 threads) and ``make stil`` wrote the patterns,
and ``make handoff-test`` copied them with their manifest. ``make
atpg-repeat`` built all four again in a folder of their own and found
them the same byte for byte (1,026 s).

.. list-table:: Test views of release 1.3
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``limpkin_fec.stil``
     - 213,671,295
     - 35c8381fc828eea5ec1656c2ff7402c1e6493eec0bfbaa1604f2f409e1cbd1bc
   * - ``limpkin_fec.pat``
     - 204,835,987
     - 9807276d69bcf0d810628301608fb53f7506b69785d33180f3a6902eeddcc582
   * - ``faults.tsv``
     - 44,827,083
     - 2ea4aa285fe8800f9f88c9402901e1f16a9d0742a9eda2170eaae93ad14cb6cc
   * - ``atpg_report.txt``
     - 8,619
     - 9ab656707b69d26e653720ed77569c540c234b61a15c569709ea382921fa7f1e

The coverage is run 31's:

.. list-table:: Coverage, release 1.2 (run 27) and release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - stuck-at test coverage (aim 98%)
     - 97.50%
     - 99.51% with the BIST pattern, 97.50% without
   * - stuck-at fault coverage
     - 92.45%
     - 93.71%
   * - stuck-at faults in class MACRO
     - 10,935
     - 2,008
   * - transition test coverage (aim 85%)
     - 89.18%
     - 89.23%
   * - transition fault coverage
     - 74.97%
     - 74.50%
   * - patterns
     - 10,291
     - 10,580 (1 chain, 4,712 stuck-at, 5,828 transition, 31 lite, 7
       TAP, 1 BIST)
   * - tester time at 100 MHz shift
     - 60.7 ms and 0.10 ms of TAP cycles
     - 62.3 ms, 0.10 ms of TAP cycles and 4.25 us of BIST

Netlist checks on the final netlist
===================================

.. code-block:: text

   STIL PASS limpkin_fec.stil: 10580 patterns in 6259317 vectors, 98737978 scan_out, 593712 measure and 3993 tdo compares
   PATTERNS PASS 10580 patterns, 99335683 bits compared, 723398 masked, no mismatch
   CAPTURE PASS 256 patterns, 2375863 flops compared, 29513 X skipped, no mismatch
   SCAN PASS 16 chains, 668 shifts with core_clk and lite_clk at 10 ns         (no delays, SS, FF)
   RESET PASS control outputs known from reset on, 3239 core cycles            (netlist and RTL, SS, FF)
   PASS SLVT share 3.8% of 58043 logic cells, within 32%
   no timing check failed in any of the 30 simulations with SS or FF delays

BIST through the TAP passed clean and found the planted fault in each
macro kind, and did the same in three runs with ``test_mode`` high, within
2,675 core cycles (20,000 allowed), without delays and with SS and FF SDF.
With each SDF the pattern spread applied the chain test, 17 stuck-at, 17
transition, 31 lite transition, 7 TAP patterns and the BIST pattern with
no mismatch, and no timing check failed in any run with delays.

``make sram-margin`` found no miss at 1.5 times typical in any mode:

.. code-block:: text

   SRAM MARGIN func: 16 rows, 0 with a miss at 1.5 times typical
   SRAM MARGIN shift: 16 rows, 0 with a miss at 1.5 times typical
   SRAM MARGIN capture: 16 rows, 0 with a miss at 1.5 times typical
   SRAM MARGIN bist: 14 rows, 0 with a miss at 1.5 times typical

The worst hold at the budget is +13.7 ps (frame buffer write data, func),
the worst setup +80.6 ps (a bank read into its BIST compare flop), as in
run 31.

``make id-bit-trial`` moved version bit 1 to the other cell of its pair
in a copy of the final layout:

.. code-block:: text

   Trial: IDCODE version bit 1 moves _012761_ from u_tap.g_version\[1\].u_bit.u_low to u_tap.g_version\[1\].u_bit.u_high
   Trial detailed route: 0 violations
   cells changed: 0
   nets changed: 2
   layers and vias in the changed nets: M1 M2 M3 VIA12 VIA23
   PASS the bit change moved no cell and changed only routing

Grader cross-check
==================

The cross-check drew 150 stuck-at and 150 transition faults as in release
1.2, and 35 faults for the BIST pattern: 30 that it detects, which must
first mismatch there, and 5 left in class MACRO, which must not mismatch
there with a known value. Every claim held (3,999 s on 12 jobs):

.. code-block:: text

   model       class  drawn  agree  disagree  no_verdict
   stuck-at    DT        80     80         0           0
   stuck-at    DC        20     20         0           0
   stuck-at    UT, UB, UR, MACRO, ND, AB   7 each, all agree
   stuck-at    TAP        8      8         0           0
   bist        DT        30     30         0           0
   bist        MACRO      5      5         0           0
   transition  DT       100    100         0           0
   transition  UT, UB, UR, AU, MACRO, AB   7 each, all agree
   transition  TAP        8      8         0           0
   baseline without a fault, patterns 0..10579: no mismatch in 0..10579
   GRADER PASS 335 faults, every claim confirmed by simulation

The longest run was fault 123682, which only the BIST pattern detects and
which came in the usual stuck-at draw, so it applied all 10,580 patterns:
1,381 s of its 1,800 s budget. The first ``make atpg-repeat`` beside this
build was stopped during the cross-check, since with it the machine ran
20 jobs on 15 cores, and it was started again when the cross-check ended.

Bad inputs
==========

``make signoff-bad``, the last step of ``make signoff``, refused every
bad input by name: the GDS
merge without the cell layouts and a view session on a chain file with
two flops swapped, the ECO's two bad edits, a missing SDF, an SDF with a
setup miss and one with a renamed cell, the SRAM margin's three faults, the hand-off
views with a pin dropped, a scan DEF out of order, the slack off by 10 ps
and 8 ps, and the spare table moved, cut and empty, the generator's three
bad netlists and chain files, the pattern bench's flipped bits, unreadable
TAP record, core capture in a lite pattern and flipped ``tdo`` bit of the
BIST pattern, the cross-check's planted ``AO32x1_ASAP7_75t_R`` bug and
skipped launch, ``test_mode`` left free in the equivalence with release
1.0's RTL, and an IDCODE bit change that swaps a cell.

Before the release build reached it, the same target ran on the first
attempt's build at 4 threads beside the release build. There the
equivalence with ``test_mode`` free ran out of its 300 s budget without
naming a point (``INCONCLUSIVE: budget-exhausted``), so that bad input was
not refused. At 8 threads on the same build it named the 31 points that
differ, and the whole target took 294 s. The budget of that case is thin
on a loaded machine.

Not checked
===========

The SRAM views are typical only, so every SRAM, power and drop figure is
an estimate, and the netlist simulations run every Vt flavour as its RVT
twin. The runs with delays apply a spread of each pattern kind, not every
pattern. No third party's STIL reader has read the STIL file. The BIST
pattern's transition faults are not graded.
