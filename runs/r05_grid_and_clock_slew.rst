Power grid and clock slew
=========================

Runs r05 to r07 answer the two layout failures of the first whole sign-off
(r04): the static drop and the clock slew at TT.

Cause
-----

r04 dropped 23.7% on ``VDD`` and 13.1% on ``VSS``, fed at 28 bump points a
net on the M9 straps. The grid had M5 and M6 at 10.8 um, twice the platform's
pitch, M7 at 21.6 um and 1.6 um straps on M8 and M9 at 43.2 um. 468 vias from
M5 to M6 carried up to 2.9 mA each, and the M9 straps up to 13.4 mA.

r04 also left 95 register clock pins over sign-off's 60 ps at TT (worst
104.5 ps at ``u_slot_ctrl.up_dec[5]``). The tree was built without a bound on
sink slew, and the SRAM clock pins hung straight on leaf nets added up to
55 um of wire to them.

Fix
---

M5 and M6 went to the platform's 5.4 um, M7 to 10.8 um, and M8 and M9 to their
widest straps (2.0 um) at 10.8 um (r05). The bump points kept their 43.2 um
grid. The tree then got a sink slew bound of 60 ps at SS, and each macro a
``BUFx8`` of its own beside its leaf's driver (r06).

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
     - r06, r07
   * - drop, ``VDD``
     - 23.7%
     - passed (under 3%)
     - not run
   * - drop, ``VSS``
     - 13.1% (91.7 mV)
     - 4.23% (29.6 mV)
     - not run
   * - clock pins over 60 ps at TT
     - 95, worst 104.5 ps (sign-off)
     - 86, worst 149.1 ps (flow)
     - 0, worst 53.0 ps (flow)
   * - setup WNS, SS (flow)
     - +15.4 ps
     - +16.3 ps
     - +3.7 ps, +12.3 ps
   * - hold WNS, FF (flow)
     - +11.5 ps
     - +10.9 ps
     - +12.0 ps, +12.4 ps

The drop figures are sign-off's (``--only power,ir,crossings`` on r05). The
clock slew of r05 to r07 was read by a scratch script of the flow on the final
database with the TT libraries and the written SPEF, which gave 86 pins over on
r05 where sign-off gave 95 on r04. r07 is r06 on a newer RTL, rebuilt by the
Makefile when the sources changed.

.. code-block:: text

   fail drop/VSS: 4.2316 % (at most 3), 29.6 mV at u_dec6.u_macro (283.112, 22.944)
   clock_slew_tt: worst 52.978424 ps at u_dec6.u_macro/clk, 0 pins over 60 ps

Not checked
-----------

No whole sign-off ran on r06 or r07, so the clock slew, the ``[[retimed]]``
entry for ``u_reduce`` and the drop of r07 are unconfirmed. The crossings
check on r05 accepted the new ``qualified`` entries (8 of 9 items, the reset
item pending). ``VSS`` still misses by 1.2 points at the lower decision
macros.
