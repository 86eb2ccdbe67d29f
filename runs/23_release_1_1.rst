=====================
Release 1.1 (run 23)
=====================

Release 1.1 is commit cf6a181 (RTL 5236f71). It adds the scan patterns of
run 22 to release 1.0; the design, the constraints and the layout are
release 1.0's. It was built from a clean clone with an empty build folder
by ``make signoff`` (4,345 s on 8 threads), and then checked by ``signoff
run signoff/limpkin_fec.toml --release -j 8`` on the same build.

A first attempt at commit c60efc1 was stopped during its sign-off run:
the CI dry run of that commit failed, because the grader's bad input ran
the generator on the routed netlist, which CI's build doesn't have.
Commit cf6a181 runs it on the test's own netlist; its CI dry run passed
(17 steps, ``make test`` 798 s beside the release build).

Sign-off
========

.. code-block:: text

   make signoff:          SIGNOFF PASS limpkin_fec: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff run --release: SIGNOFF PASS limpkin_fec: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make signoff`` ran in a clone outside the project's workspace, where the
sign-off finds no lock to compare, so its lock check did not apply there.
The release run (1,129 s) was made in a clone of the same commit that
does see the lock, on the same build, and its lock check passed with the
other 29. Every other check repeats run 20's figures
(setup +39.6 ps at SS, hold +7.1 ps at FF, 76.0 mW at the peak window,
drop 1.14% and 1.74%, DRC, LVS and router 0), and the record check
compares them with ``runs/signoff.csv``.

Hand-off views
==============

``make handoff`` wrote the 18 views of release 1.0, and ``make
handoff-manifest`` built them again from the same database and found them
the same byte for byte. Each has the size and SHA-256 that
``runs/19_release_1_0.rst`` lists for release 1.0, the GDS
(57a1d854...) and netlist (d0786234...) among them, so the layout is
unchanged.

Test views
==========

``make atpg`` (600 s) and ``make stil`` wrote the scan patterns, and
``make handoff-test`` copied them with their manifest into
``build/limpkin_fec/handoff_test/``:

.. list-table:: Test views of release 1.1
   :header-rows: 1

   * - view
     - bytes
     - SHA-256
   * - ``limpkin_fec.stil``
     - 135,927,459
     - 4c43cf70c5c35b8602d244208ceb5ed0093d35fbcadbc4220052aa566d1c8a3f
   * - ``limpkin_fec.pat``
     - 130,122,099
     - 6f26f7d788fd47d045b6b08128ad26d5473a13453df182ade124e447fa34610a
   * - ``faults.tsv``
     - 40,479,477
     - 2fe6920aeb77dda7ef14d62e977cbab071d36b046bd31f3afd523601499e3ae4
   * - ``atpg_report.txt``
     - 3,737
     - 7196a78dcac9b06569df492ba39639670f8d81aca60bd719742286eb58e8c0d3

The generator's results repeat at seed 1 and 8 threads: the fault list,
every pattern and the coverage tables of this build equal run 22's, made
in another build folder before the release. The pattern file's first line
(a comment naming the netlist) and the report's run times differ, since
run 22's generator still named the netlist with its folder. ``make
atpg-repeat`` builds all four views a second time and compares them byte
for byte; it was not run for this release.

Scan patterns on the final netlist
==================================

.. code-block:: text

   STIL PASS limpkin_fec.stil: 6732 patterns in 3972466 vectors, 63164039 scan_out and 338940 measure compares
   PATTERNS PASS 6732 patterns, 63502979 bits compared, 62905 masked, no mismatch
   PATTERNS PASS 9 patterns, 84962 bits compared, 70 masked, no mismatch        (SS delays)
   PATTERNS PASS 9 patterns, 84962 bits compared, 70 masked, no mismatch        (FF delays)
   GRADER PASS 300 faults, every claim confirmed by simulation                  (832 s on 12 jobs)

The coverage is run 22's: stuck-at test coverage 93.97% (fault coverage
87.65%), transition test coverage 78.60% (70.22%), with 6,732 patterns
and 39.7 ms of tester time at 100 MHz shift. Both aims are missed, for the
reasons that run 22 gives.

The netlist checks of release 1.0 passed again on ``9_final.v``, without
and with SS and FF delays: scan shift through every chain, the capture
check (256 patterns), four-state reset and BIST through the TAP, clean and
with a fault in each macro kind (BIST_STATUS 0x00000001, 0x005a6043,
0x01a4c203, 0x01ff3003, each within 2,675 core cycles). ``make
sram-margin`` found no miss at 1.5 times typical.

Bad inputs
==========

``make signoff`` ended with the bad inputs of the checks that need a
routed layout. Each was refused by name, release 1.0's and three more: a
netlist with a cell that no Liberty file has, a netlist with two chain
flops swapped and a chain file with a flop the netlist lacks
(``atpg-bad``); a pattern file with one expected unload bit and one with
one measure bit flipped, and no pattern file (``check-patterns-bad``); and
the generator with ``AO32x1_ASAP7_75t_R``'s function planted wrong, on
which the cross-check failed with 22 disagreements
(``check-atpg-grader-bad``).

Not checked
===========

As in release 1.0, the SRAM views are typical only, so every SRAM, power
and drop figure is an estimate, and the netlist simulations run every Vt
flavour as its RVT twin. The runs with delays apply nine of the 6,732
patterns, and no third party's STIL reader has read the STIL file.
