==============================================
Run 06: supply mesh through M7, recorded run
==============================================

Run 05 failed drc on the supply grid alone::

    fail rule/M6.W.2: 1012 of 'Max. vertical width of M6 : 640nm' at (120.37, 8.98) ...
    fail rule/V6.S.1-2-3: 69811 of 'Min. spacing between V6 : 45nm' at (125.55, 14.35) ...

Both markers sat in the via stacks that dropped each M8 strap straight onto
the M5 straps. Every stack left an M6 pad as tall as the 1.8 um M8 strap,
against a largest M6 width of 0.64 um, and pdngen packed its V6 cuts closer
than 45 nm. M8 runs parallel to M6, so it can only reach M6 through M7.
Commit aa0f7cb adds 0.544 um M7 straps (the widest M7 allows) every 10.8 um
for each net, joins M6 to M7 with the cuts spread to 78 nm, and M7 to M8.
Nothing else changed. The same layout was then taken through the whole
sign-off run with ``--record`` (``signoff run -j 8 --record``), our own
checks on the routed design and the CI script on a clean clone.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 83 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  grid         7 of 7 items passed, 122 s
    PASS  bench        14 of 14 items passed, 399 s
    PASS  crossings    10 of 10 items passed, 402 s
    PASS  equiv        6 of 6 items passed, 524 s
    PASS  coverage     6 of 6 items passed, 530 s
    PASS  lvs          7 of 7 items passed, 653 s
    PASS  electrical   13 of 13 items passed, 728 s
    PASS  parasitics   3 of 3 items passed, 733 s
    PASS  slack        36 of 36 items passed, 739 s
    PASS  corners      11 of 11 items passed, 740 s
    PASS  macros       15 of 15 items passed, 938 s
    PASS  power        4 of 4 items passed, 1254 s
    PASS  routing      6 of 6 items passed, 1675 s
    PASS  rtl          7 of 7 items passed, 1845 s
    PASS  ir           2 of 2 items passed, 1876 s
    PASS  gatesim      20 of 20 items passed, 1940 s
    PASS  exceptions   3 of 3 items passed, 2184 s
    PASS  constrained  19 of 19 items passed, 2185 s
    PASS  clocks       16 of 16 items passed, 2185 s
    PASS  sdc          21 of 21 items passed, 2185 s
    PASS  mutants      2 of 2 items passed, 2829 s
    PASS  drc          3 of 3 items passed, 2836 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The deck ran on 141 of the die's 704 windows of 10 um, as the command
samples large dies, and 120,432 markers in 14 rules that stock blocks also
break were not judged. The SRAMs are black boxes in drc and lvs. The three
mutant survivors are the ones that tb/README.rst argues cannot be seen at
the ports. The record check wrote its first row, runs/signoff.csv.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - drc
     - fail (M6.W.2, V6.S)
     - pass
   * - setup slack func SS (ps)
     - +24.9
     - +22.1
   * - hold slack func FF, clk (ps)
     - +8.9
     - +8.8
   * - global-route overflow
     - 1 track
     - 0
   * - power (mW)
     - 66.1
     - 66.2
   * - drop VDD / VSS
     - 2.17% / 1.79%
     - 2.41% / 2.05%
   * - flow's setup WNS (ps)
     - +10.6
     - +17.9

The drop rose a little because M8 now feeds M6 through M7 at fewer points
than it fed M5 before. It stays under the 3% limit, and like the power it
rests on the typical-only SRAM views, so both are estimates.

Own checks on the routed design::

    reach: PASS 6_final, 9 of 9 stall copies, 7 of 7 leaves, 112 of 112 correlators at edge 5, worst slack 76.9 ps (extracted), no faults
    slvt: PASS 9255 of 92716 standard cells are SLVT (10.0%, limit 28%); RVT 67151, LVT 16310
    reset x: PASS, outputs known from edge 4 of each reset, 20 reads after release
    scan shift: PASS, all 8 chains (1911 to 1911 flops) deliver the pattern after exactly their length
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
    floorplan: 7 passed, 0 failed, 0 skipped (63.6 % of the L-shaped core on the routed design)

.. list-table:: Clocks on the routed design (``make clock-6_final``)
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Insertion at FF (ps)
     - Skew at SS / FF (ps)
     - Port registers from the mean
   * - clk
     - 264 to 290
     - 163 to 183
     - 25.7 / 19.2
     - within 8.5 ps
   * - reg_clk
     -
     - 176 to 181
     - 5.2 at FF
     - within 3.6 ps

CI (``bash .ci/run`` on a clean clone of commit 55bb283, which has this
layout) printed ``11 passed, 0 failed`` in 33 min 55 s.

.. image:: 06-routed.png
