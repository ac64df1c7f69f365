Slice 04: scan enable timed at speed
====================================

The flow's SDC leaves ``scan_enable`` free, so that shift paths get hold
repair. Global placement then timed the enable's fanout to all 948 SE pins at
889 ps, from an input budget of 320 ps.

::

    global placement: worst slack max -98.3
    global placement: tns max -3433.3
    placement repair: worst slack max 13.6
    setup_wns_ps 40.6        (functional SDC)

The timing-driven placer and repair spent effort on paths that only exist in
shift mode, where the clock is 10 ns.

Fix: ``set_false_path -setup -from [get_ports scan_enable]`` in the flow's SDC
only. The hold check on the enable stays. The sign-off SDCs fix the enable by
case analysis and carry no exception.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - WNS at global placement (ps)
     - -98.3
     - +44.7
   * - TNS at global placement (ps)
     - -3433.3
     - 0
   * - WNS placed, functional SDC (ps)
     - +40.6
     - +42.4
