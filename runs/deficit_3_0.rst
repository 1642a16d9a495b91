Setup endpoints of release 3.0 at 1000 ps below 60 ps, 98 in 9 groups, worst 42.7 ps. Cells and wire are the data path's delay from the launching clock pin or port, clock-to-output included; clock is the launch latency less the capture latency and the reconvergence credit; check is the setup time with the uncertainty; port is the input or output delay of a port's budget. The five add up to the period less the slack. Levels count the path's cells, with those in SLVT in parentheses. Times in ps.

.. list-table::
   :header-rows: 1

   * - ending at
     - kind
     - endpoints
     - worst
     - from
     - cells
     - wire
     - clock
     - check
     - port
     - levels
   * - ``u_ahb_regs.vc_reserve``
     - in-reg
     - 14
     - 42.7
     - ``port ahb``
     - 262.7
     - 21.1
     - 59.3
     - 59.3
     - 555.0
     - 14 (10)
   * - ``u_ahb_regs.ready``
     - in-reg
     - 1
     - 44.0
     - ``port ahb``
     - 255.0
     - 24.8
     - 61.6
     - 59.6
     - 555.0
     - 15 (14)
   * - ``g_port.u_admission.surplus_vc``
     - reg-reg
     - 33
     - 44.0
     - ``g_port.u_admission.surplus_vc``
     - 864.0
     - 8.0
     - 28.5
     - 55.5
     - 0.0
     - 32 (25)
   * - ``g_port.u_admission.owed_vc``
     - reg-reg
     - 32
     - 47.9
     - ``g_port.u_admission.surplus_vc``
     - 855.8
     - 9.2
     - 30.9
     - 56.2
     - 0.0
     - 28 (21)
   * - ``g_port.u_admission.free_slots``
     - reg-reg
     - 7
     - 48.0
     - ``g_port.u_admission.surplus_vc``
     - 862.1
     - 8.7
     - 21.9
     - 59.4
     - 0.0
     - 30 (25)
   * - ``g_port.u_admission.occupancy``
     - reg-reg
     - 5
     - 52.1
     - ``u_switch.u_output.live``
     - 844.7
     - 12.0
     - 29.0
     - 62.2
     - 0.0
     - 32 (31)
   * - ``u_switch.u_output.u_owner_gate.icg``
     - reg-gate
     - 3
     - 53.8
     - ``u_switch.u_output.live``
     - 731.2
     - 11.8
     - 118.4
     - 84.8
     - 0.0
     - 23 (21)
   * - ``u_ahb_regs.error_response``
     - in-reg
     - 1
     - 54.6
     - ``port ahb``
     - 249.5
     - 24.6
     - 61.6
     - 54.8
     - 555.0
     - 14 (14)
   * - ``u_switch.u_output.spent``
     - reg-reg
     - 2
     - 55.3
     - ``g_port.u_buffer.head_vc``
     - 831.0
     - 12.7
     - 41.0
     - 60.0
     - 0.0
     - 28 (25)
