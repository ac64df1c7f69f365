Slice 03: LVT and RVT mapping, floorplan check fails
====================================================

With SLVT kept out of mapping the slice still met timing at placement, and
repair needed no SLVT cell.

::

    setup_wns_ps 42.9
    worst_start u_bank7.u_macro
    worst_end enq_read_c7[36]$_DFF_P_
    slvt_pct 0.0

The first run of the floorplan and scan check on this database failed:

::

    FAIL pin_sides: 157 signal pins, misplaced: {rsp_enq_depth[10] on M4 at (0.000, 41.100)} ...
    FAIL scan_flops: 948 scan flops, not scan or not enabled: {deq_applied_c8\[0\]$_DFF_P_ SE} ...
    FAIL chain/0: 0 flops from scan_in[0] to scan_out[0]
    FAIL layers: settings M2-M6, above it: {VDD strap on M3} {VSS strap on M3}

Causes:

* The pin size was given as 0.024 x 0.24 um, upright, on a horizontal layer.
  The pins then overlapped at the 0.192 um pitch, ``place_pin`` spread them to
  0.288 um, and the group reached 42.5 um, above the lower half (38.88 um).
  Fixed to 0.24 x 0.024 um.
* Port buffers stand between ``scan_enable``, ``scan_in`` and ``scan_out``
  and the flops, so the check now follows buffers. The chains themselves were
  whole.
* The M3 shapes are the grid's via landing pads. The check now counts only
  shapes longer than 1 um as straps.

After the fixes the check passed on run 04 (43 passed, 0 failed) and failed
as intended on the planted faults of ``tests/cases/slice_floorplan_faults.tcl``.
