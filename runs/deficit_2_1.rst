Setup endpoints of release 2.1 at 1000 ps below 0 ps, 1751 in 25 groups, worst -80.3 ps. Cells and wire are the data path's delay from the launching clock pin or port, clock-to-output included; clock is the launch latency less the capture latency and the reconvergence credit; check is the setup time with the uncertainty; port is the input or output delay of a port's budget. The five add up to the period less the slack. Levels count the path's cells, with those in SLVT in parentheses. Times in ps.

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
   * - ``g_port.u_admission.surplus_vc``
     - reg-reg
     - 360
     - -80.3
     - ``g_port.u_admission.surplus_vc``
     - 987.4
     - 9.4
     - 22.8
     - 60.8
     - 0.0
     - 26 (3)
   * - ``g_port.u_admission.free_slots``
     - reg-reg
     - 40
     - -78.3
     - ``g_port.u_admission.surplus_vc``
     - 986.6
     - 7.3
     - 25.7
     - 58.8
     - 0.0
     - 34 (16)
   * - ``u_ahb_regs.class_reserve``
     - in-reg
     - 28
     - -75.3
     - ``port ahb``
     - 401.1
     - 7.7
     - 58.7
     - 52.8
     - 555.0
     - 15 (8)
   * - ``g_port.u_admission.owed_vc``
     - reg-reg
     - 319
     - -74.3
     - ``g_port.u_admission.class_applied``
     - 989.2
     - 6.9
     - 22.0
     - 56.2
     - 0.0
     - 29 (8)
   * - ``g_port.u_buffer.successor_vc``
     - reg-reg
     - 385
     - -64.3
     - ``u_switch.u_output.live``
     - 943.4
     - 25.5
     - 34.5
     - 60.9
     - 0.0
     - 27 (12)
   * - ``u_ahb_regs.vc_reserve``
     - in-reg
     - 56
     - -62.0
     - ``port ahb``
     - 381.2
     - 7.6
     - 58.5
     - 59.7
     - 555.0
     - 16 (11)
   * - ``u_switch.u_output.current``
     - reg-reg
     - 40
     - -61.7
     - ``g_port.u_buffer.head_vc``
     - 958.0
     - 16.2
     - 27.9
     - 59.6
     - 0.0
     - 29 (11)
   * - ``g_port.u_admission.occupancy``
     - reg-reg
     - 13
     - -59.9
     - ``g_port.u_buffer.head_vc``
     - 949.4
     - 19.7
     - 28.2
     - 62.7
     - 0.0
     - 28 (16)
   * - ``u_switch.u_output.u_owner_gate.icg``
     - reg-gate
     - 5
     - -59.1
     - ``g_port.u_buffer.head_vc``
     - 843.9
     - 11.2
     - 115.6
     - 88.4
     - 0.0
     - 22 (14)
   * - ``u_switch.u_output.spent``
     - reg-reg
     - 40
     - -58.4
     - ``g_port.u_buffer.head_vc``
     - 958.2
     - 18.1
     - 28.4
     - 53.6
     - 0.0
     - 29 (13)
   * - ``g_port.u_admission.u_vc_gate.icg``
     - reg-gate
     - 39
     - -54.5
     - ``u_switch.u_output.current``
     - 799.8
     - 25.1
     - 112.6
     - 117.0
     - 0.0
     - 21 (9)
   * - ``u_ahb_regs.ready``
     - in-reg
     - 1
     - -53.2
     - ``port ahb``
     - 375.8
     - 9.7
     - 59.2
     - 53.6
     - 555.0
     - 16 (10)
   * - ``g_port.u_buffer.head_vc``
     - reg-reg
     - 356
     - -51.9
     - ``u_switch.u_output.current``
     - 935.4
     - 24.6
     - 35.4
     - 56.5
     - 0.0
     - 28 (11)
   * - ``u_switch.u_output.live``
     - reg-reg
     - 4
     - -45.3
     - ``g_port.u_buffer.head_vc``
     - 942.6
     - 15.2
     - 28.2
     - 59.3
     - 0.0
     - 28 (10)
   * - ``u_ahb_regs.error_response``
     - in-reg
     - 1
     - -42.2
     - ``port ahb``
     - 360.2
     - 9.6
     - 59.2
     - 58.3
     - 555.0
     - 15 (10)
   * - ``g_port.u_buffer.head_valid_vc``
     - reg-reg
     - 12
     - -40.3
     - ``g_port.u_buffer.head_vc``
     - 928.2
     - 21.8
     - 33.4
     - 56.9
     - 0.0
     - 26 (11)
   * - ``g_port.u_buffer.u_list_gate.icg``
     - reg-gate
     - 24
     - -34.8
     - ``u_switch.u_output.live``
     - 803.8
     - 22.7
     - 109.6
     - 98.8
     - 0.0
     - 24 (11)
   * - ``u_switch.u_output.refilled``
     - reg-reg
     - 5
     - -27.9
     - ``g_port.u_buffer.head_vc``
     - 928.2
     - 15.6
     - 28.6
     - 55.5
     - 0.0
     - 28 (12)
   * - ``u_ahb_regs.starved``
     - reg-reg
     - 3
     - -13.9
     - ``u_switch.u_allocator.u_age.g_head.late``
     - 903.8
     - 13.6
     - 38.0
     - 58.5
     - 0.0
     - 22 (0)
   * - ``u_switch.u_allocator.u_age.g_head.late``
     - reg-reg
     - 5
     - -13.8
     - ``g_port.u_buffer.head_vc``
     - 884.1
     - 30.5
     - 27.1
     - 72.2
     - 0.0
     - 26 (11)
   * - ``g_port.u_buffer.successor_valid_vc``
     - reg-reg
     - 1
     - -10.1
     - ``u_switch.u_output.live``
     - 895.6
     - 18.0
     - 37.6
     - 58.9
     - 0.0
     - 27 (12)
   * - ``u_switch.u_allocator.u_age.g_head.counted``
     - reg-reg
     - 1
     - -9.8
     - ``g_port.u_buffer.head_vc``
     - 883.6
     - 26.2
     - 34.4
     - 65.6
     - 0.0
     - 23 (9)
   * - ``u_switch.u_output.vc_allowed``
     - reg-reg
     - 4
     - -4.6
     - ``g_port.u_buffer.head_vc``
     - 892.9
     - 21.7
     - 30.1
     - 59.9
     - 0.0
     - 25 (9)
   * - ``u_switch.u_allocator.u_age.g_head.age``
     - reg-reg
     - 8
     - -3.4
     - ``g_port.u_buffer.head_vc``
     - 876.4
     - 28.8
     - 34.4
     - 63.8
     - 0.0
     - 23 (9)
   * - ``g_port.u_buffer.u_link_gate.icg``
     - reg-gate
     - 1
     - -1.3
     - ``g_port.u_input.receive_data``
     - 755.1
     - 32.1
     - 111.3
     - 102.8
     - 0.0
     - 21 (3)
