Slice 12: setup met, router's patches lost
==========================================

With SDFH sizing allowed and a 30 ps setup margin at the tree and at global
routing, the routed slice met setup, and the channel buffers standing on
their straps took the IR drop from 0.705% to 0.348%. The whole sign-off run
failed routing and DRC instead:

::

    routing rules/Min_Area/M2 fail 8145 in .../routing/violations.txt: _00001_ at 14.589 15.705 um, ...
    routing rules/Corner_Spacing/M3 fail 1162 in .../routing/violations.txt: ...
    fail rule/V1.M2.EN.2: 7490 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
    fail rule/M3.S.6: 921 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    SIGNOFF FAIL bac_slice (not signed off): 25 passed; failed: routing, drc

The detailed router had closed with no violation, and run 10's database,
routed the same way, passed both checks. The new clock trim stage ran
``extract_parasitics`` and then wrote its database, and a database written
after extraction loses the router's patches (the small shapes that fix
minimum area and via enclosure). Extraction now runs in a session of its own
(``flow/bac_slice/extract.tcl``), both for the trim and for the final SPEF,
and no stage writes a database after extracting.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - WNS / TNS at SS (ps)
     - -26.2 / -53.9
     - +9.7 / 0
   * - WNS at global route, flow estimate (ps)
     - +1.6
     - +30.2
   * - Worst hold, sign-off (ps)
     - +9.1
     - +9.2
   * - Macro pins ahead of the flops, routed (ps)
     - 22.0 to 25.5
     - 24.0 to 26.4
   * - IR drop, VDD
     - not run
     - 0.348%
   * - Routing and DRC markers
     - not run
     - 8145 M2 minimum area and more, 8564 DRC markers

The repair sized no flop up in the end. It moved six SDFHx1 to SLVT, so the
SLVT share is 0.3%.
