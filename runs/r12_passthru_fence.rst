Pass-through stages fenced to their edges
=========================================

Layout r12 is the flow of commit ``eb85d07``, after release 1.0. It adds an
inclusive placement region 20 um wide at each edge, over the band of the
pass-through pins, for the 272 registers of each stage. It was built in a
scratch folder to ``make final`` and judged by the router and the project's
own checks. No ``signoff`` run was made on it.

Cause
-----

Layout r11 (release 1.0) had both stages in the east half of the crossing.
Stage 1 stood 189 to 268 um from the west edge, so the input segment carried
the bus that far before its first register, with 35.6 ps of setup at SS.
Nothing in the flow held the stages.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - stage 1, from the west edge (um)
     - 189.3 to 268.5
     - 12.9 to 20.8
   * - stage 2, from the east edge (um)
     - 7.2 to 94.8
     - 13.8 to 22.1
   * - input to stage 1, setup SS / hold FF (ps)
     - +35.6 / +27.8
     - +96.3 / +16.1
   * - stage 1 to stage 2, setup SS / hold FF (ps)
     - +472.5 / +18.2
     - +144.7 / +103.4
   * - stage 2 to output, setup SS / hold FF (ps)
     - +147.7 / +47.7
     - +161.3 / +42.0
   * - router, setup SS / hold FF (ps)
     - +6.4 / +11.2
     - +16.8 / +10.8
   * - router markers, global-route overflow
     - 0, 0
     - 0, 0

The segment slacks of r12 were taken with the router's extraction of r12 for
both corners and the resolved functional SDC of the r10 views, since no views
were built for r12. The floorplan check, the route check, the layout figures
(port registers within 10.0 ps of the mean clock arrival) and the scan shift
through all 16 chains passed on r12.
