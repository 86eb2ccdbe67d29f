=====================================================
Run 20: whole sign-off of the final layout
=====================================================

Run 20 is the layout of run 19 built again from a clean clone of flow
commit 8a0149c (RTL 5236f71) with an empty build folder: ``make layout
THREADS=8`` and then ``signoff run signoff/limpkin_fec.toml -j 8
--record``, which took 817 s in all. It has the peak window (run 15), the
new grid (run 15), the read select above the macro row (run 14), the SRAM
budget in repair (run 16) and the ECO stage with the lower margins (run
19). The locked limits of this round are in: at least 48 retry checks a
frame, a die of at most 33,304 um2, and power and drop over the peak
window.

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, equiv, crossings, lvs,
         macros, coverage, parasitics, electrical, corners, slack, power, rtl,
         bench, ir, routing, gatesim, drc, exceptions, clocks, constrained, sdc,
         mutants, goals, faults
   N/A   rebuilt, frozen, antenna, levels, record (18 figures written to runs/signoff.csv)
   SIGNOFF PASS limpkin_fec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The layout and every figure equal run 19's, which was built at 4 threads
in another folder: the flow repeats exactly.

.. list-table:: Run 13 against run 20 (sign-off figures)
   :header-rows: 1

   * - figure
     - run 13
     - run 20
   * - setup at SS, func, capture and BIST
     - +51.7 ps
     - +39.6 ps (ACS recursion, ``metric[343]`` to ``metric[174]``)
   * - setup at SS, shift
     - +272.7 ps
     - +265.3 ps
   * - hold at FF, every mode
     - +11.9 ps
     - +7.1 ps (``s_axis_tdata`` inputs); shift +8.0 ps
   * - clock latency, skew, port skew, clock slew
     - 224.8, 15.0, 6.9 ps, 30.9 ps
     - 243.1, 17.4, 6.3 ps, 27.9 ps
   * - power, and the run it covers
     - 70.5 mW, whole workload run
     - 76.0 mW, peak window (15,648 to 38,774 ns)
   * - static drop, VDD and VSS
     - 2.19% and 2.14%
     - 1.14% (8.0 mV) and 1.74% (12.2 mV)
   * - die, core
     - 33,304 um2, 31,655 um2
     - 33,304 um2, 31,655 um2
   * - cells: synthesized (without the ten macros), placed; cell area
     - 48,820, 54,456; 8,064.8 um2
     - 48,820, 53,591; 8,017.0 um2
   * - hold buffers in the routed netlist
     - 2,204
     - 1,639
   * - utilization, wire, vias
     - 58.2%, 475,796 um
     - 58.0%, 493,946 um, 596,189 vias
   * - global route warning after repair
     - 13% over, 139% at (51.3, 11.4)
     - none
   * - DRC, LVS, router
     - 0
     - 0
   * - bench: frame cycles, retry checks, BIST cycles
     - 8,192, 52.6, 2,592
     - 8,192, 52.6 (goal now 48), 2,592
   * - coverage, mutants
     - 98.9% and 95.5%; 28/30 and 15/20
     - 98.9% and 95.5%; 28/30 and 15/20
   * - planted faults caught
     - none listed
     - 5 of 5

The setup loss against run 13 comes with the read select boxes (run 14
lost 22 ps there on the old grid) and is partly made up by the grid and
the ECO. The hold loss is the ECO's extraction, which reads the input
paths 2.9 ps better than sign-off (run 19's record).

Not run here
============

Our own netlist checks, the SRAM margin and the hand-off views are run by
``make signoff`` in the release record, on the same layout.
