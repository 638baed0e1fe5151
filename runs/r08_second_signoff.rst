Second whole sign-off
=====================

Run r08 is ``signoff run signoff/felloe_eq.toml --record`` on layout r07: the
grid of r05 (M5 and M6 at 5.4 um, M7 at 10.8 um, 2.0 um straps on M8 and M9),
the clock tree with bounded sink slew and a buffer for each SRAM clock, and the
RTL of commit ``bc7cb49``, whose reset bypass is built from kit cells. It
started at 12:22 on an otherwise quiet machine.

Changes against r04
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - r04
     - r08
   * - structure
     - 172 constant outputs, 4 unread inputs not listed
     - passed, with the reasons under ``[[allow]]``
   * - crossings
     - 80 unlisted crossings in the APB bridge, ``rst_n`` at 678 clock-gate
       test enables
     - passed (9 of 9)
   * - ir, VDD
     - 23.7% (166 mV)
     - 2.04% (14.3 mV), passed
   * - ir, VSS
     - 13.1% (91.7 mV)
     - 4.24% (29.7 mV) at ``u_dec6.u_macro``, open
   * - slack
     - 45 of 45
     - 45 of 45
   * - drc, lvs, routing
     - passed
     - passed

The remaining VSS drop sits at the lower decision macros in the south-east
corner, which draw their current through the M5 straps that cross them. The
next grid adds macro straps over the decision columns.

Report lines:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 354 s
   PASS  slack        45 of 45 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 2262 s
           fail drop/VSS: 4.2371 % (at most 3), 29.7 mV at u_dec6.u_macro (283.112, 22.944)
   PASS  routing      6 of 6 items passed, 2813 s

What was not seen
-----------------

When this record was written the run had not yet reported rtl, clocks, sdc,
constrained, exceptions, goals, faults and record, so the rows of
``signoff/pending`` for the clock slew and the register pairing stay as they
were after r04.
