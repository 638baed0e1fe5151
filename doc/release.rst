Releases
========

Release 1.1 of ``felloe_eq`` is the signed-off hand-off of the block to chip
integration. It is tagged ``v1.1``. Release 1.0 (tag ``v1.0``) came before
it and was not signed off; its record is at the end of this page.

Release 1.1
-----------

What the release rests on
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Layout and sign-off commit
     - ``9dc3701``; the release commit adds the records and documents of this
       page and is tagged ``v1.1``
   * - Whole run
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of that
       commit into an empty build folder (run r13,
       ``runs/r13_signoff.rst``)
   * - Its verdict
     - ``SIGNOFF PASS felloe_eq: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, record``
   * - Release bars
     - ``signoff run signoff/felloe_eq.toml --release`` on the same build,
       in the same checkout, with ``runs/signoff.csv`` as r13 recorded it:
       ``SIGNOFF PASS felloe_eq: 30 passed; not applicable: frozen,
       antenna, rebuilt, levels`` (the record check passed 18 of 18 items)
   * - Own checks
     - ``make signoff`` ran them after the command and they passed:
       four-state reset check, probe runs, pass-through pin order, layout
       figures and scan shift
   * - RTL
     - freeze at ``bc7cb49`` (``LANES`` = 12), with the partial sums of
       ``eq_reduce`` loaded word by word since ``b6d31a9``
   * - Layout
     - the fenced pass-through stages of ``eb85d07``; the final DEF is
       bit-identical to that of layout r12

What is signed off and what is open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of the ``signoff`` command passed on r13 or had nothing to
judge, and ``signoff/pending`` is empty. Checks with nothing to judge:
frozen (the configuration freezes nothing), antenna (the kit has no antenna
rules), rebuilt (no rebuilt view is listed), levels (no macro is a hardened
block) and record (it writes figures and compares none).

What the run leaves open, as its notes say (``runs/r13_signoff.rst``):

* the rtl check compares 854 of 62,820 points by 20,000 random cycles, not
  by proof;
* the DRC deck ran on 114 of the die's 570 windows;
* the SRAM macros have no layout, and the kit has no LVS deck, so LVS traced
  wires and vias to the cells' pins and extracted no device;
* two mutants (94 and 112) are reached by no test of this RTL.

Estimates
~~~~~~~~~

The SRAM macros (``fakeram_256x128`` and ``fakeram_256x64``) have a
typical-only timing view and no layout. These figures rest on that view and
are estimates:

* every timing path that starts or ends at an SRAM pin, at SS, TT and FF,
  and the clock insertion of the SRAM clock pins;
* the power of the workload run (126.6 mW at TT in r13, 100.3 mW of it in
  the SRAM macros) and the static IR drop, for which the analysis adds 3 mW
  for each ``fakeram_256x128`` and 2 mW for each ``fakeram_256x64``;
* the timing models of the block (Liberty at SS, TT and FF), which contain
  those paths.

The IR drop also rests on the bump feed stated in the integration notes.

Views and pass-through bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` wrote the files that the integration notes list from r13's
database, in the checkout of the run, and read them back as the parent reads
them (``PASS``). ``make passthru-report`` placed stage 1 at 12.9 um from the
west edge and stage 2 at 13.8 um from the east edge; the smallest segment
slack is +12.6 ps of hold at FF into stage 1, and the smallest setup slack
+101.8 ps at SS on the same segment. The pin order of the bus is the same on
both edges in the abstract and the final DEF. ``runs/r13_signoff.rst`` has
the log lines of all three.

Release 1.0
-----------

Release 1.0 (tag ``v1.0``, commit ``0075a34``) was made from layout r11, the
rebuild of commit ``729043d`` by ``make signoff SIGNOFF_ARGS=--record`` from a
clean checkout. That run ended ``SIGNOFF FAIL``: 25 checks passed, and
clocks, sdc, constrained and exceptions stopped when their shared constraint
audit ran out of its hour at SS (``runs/r11_release_signoff.rst``). The
release bars were not run for it. In r11 the placer had set both
pass-through stages in the east half of the crossing, 189 um and 202 um from
the west edge, and the input segment had +35.6 ps of setup at SS. Release 1.1
replaces it.
