Worst paths of release 2.1's sign-off
=====================================

These are the ten worst setup paths at SS and the ten worst hold paths at FF of release 2.1's layout (run 36), in both modes, on sign-off's own parasitics. ``make r21-worst-paths`` made them with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py`` within run 36, and its worst slacks equal sign-off's own figures to 0.01 ps. Every table holds the same start and end points as release 2.0's (``worst_paths_2_0.rst``), since the patch's gates sit on none of these paths. The hold slacks are equal, and the setup slacks differ by up to 1.1 ps in mode func and 1.4 ps in mode shift (worst +30.7 ps against +30.9 ps). The cause of these small shifts was not traced.

The paths through the 23 spares in use are reported apart (``build/r21/worst_paths/*_through.rpt``). Their worst setup is +135.6 ps at SS, from ``rst_n`` through the spare ``OR2`` that joins ``CONTROL`` to the response's ``OR3`` into ``u_ahb_regs.ready``. Their worst hold is +21.3 ps at FF in both modes, on the lock register's new scan link into ``g_port[4].u_admission.class_applied[2][0]``.

.. list-table:: Worst slacks
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
     - Sign-off setup (ps)
     - Sign-off hold (ps)
   * - func
     - SS
     - 30.68
     - 16.37
     - 30.68
     - 16.37
   * - func
     - FF
     - 254.63
     - 12.27
     - 254.63
     - 12.27
   * - shift
     - SS
     - 6480.80
     - 16.37
     - 6480.80
     - 16.37
   * - shift
     - FF
     - 6698.94
     - 12.27
     - 6698.94
     - 12.27

.. list-table:: Setup at SS, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port3.admission.vc[3].surplus_vc[3]``
     - ``port3.admission.vc[6].surplus_vc[1]``
     - 30.7
     - admission 3 (mc0)
     - admission loop
     - 26 (4)
   * - ``port0.admission.vc[0].surplus_vc[1]``
     - ``port0.admission.free_slots[2]``
     - 32.7
     - admission 0 (ll0)
     - admission loop
     - 34 (8)
   * - ``port1.admission.class_applied[1][0]``
     - ``port1.admission.vc[3].surplus_vc[7]``
     - 33.9
     - admission 1 (ll1)
     - admission loop
     - 26 (3)
   * - ``port2.admission.vc[0].surplus_vc[8]``
     - ``port2.admission.free_slots[4]``
     - 35.5
     - admission 2 (tw)
     - admission loop
     - 36 (6)
   * - ``port3.admission.vc[6].surplus_vc[5]``
     - ``port3.admission.free_slots[4]``
     - 35.7
     - admission 3 (mc0)
     - admission loop
     - 29 (4)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[24]``
     - 35.7
     - AHB pins to AHB registers
     - pins to configuration
     - 15 (6)
   * - ``port3.admission.vc[3].surplus_vc[3]``
     - ``port3.admission.vc[6].surplus_vc[7]``
     - 36.0
     - admission 3 (mc0)
     - admission loop
     - 26 (4)
   * - ``port1.admission.class_applied[1][0]``
     - ``port1.admission.vc[0].owed_vc[7]``
     - 36.7
     - admission 1 (ll1)
     - admission loop
     - 29 (5)
   * - ``port1.admission.class_applied[1][0]``
     - ``port1.admission.vc[0].owed_vc[4]``
     - 37.0
     - admission 1 (ll1)
     - admission loop
     - 29 (5)
   * - ``port1.admission.class_applied[1][0]``
     - ``port1.admission.vc[0].surplus_vc[7]``
     - 37.2
     - admission 1 (ll1)
     - admission loop
     - 30 (5)

.. list-table:: Hold at FF, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``output3.eop_grant``
     - ``port3.buffer.vc[5].head_vc[9]/SI``
     - 12.3
     - output 3 (mc0) to buffer 3 (mc0)
     - scan hop, SA
     - 0 (0)
   * - ``port1.buffer.vc[4].successor_vc[0]``
     - ``port1.buffer.vc[4].successor_vc[2]/SI``
     - 13.8
     - buffer 1 (ll1)
     - scan hop, SA
     - 0 (0)
   * - ``port2.buffer.link[42].link_entry[1]``
     - ``port2.buffer.link[42].link_entry[0]/SI``
     - 14.4
     - buffer 2 (tw)
     - scan hop, BW
     - 0 (0)
   * - ``port2.buffer.link[43].link_entry[1]``
     - ``port2.buffer.link[43].link_entry[2]/SI``
     - 14.7
     - buffer 2 (tw)
     - scan hop, BW
     - 0 (0)
   * - ``port4.buffer.link[72].link_entry[1]``
     - ``port4.buffer.link[72].link_entry[3]/SI``
     - 14.7
     - buffer 4 (mc1)
     - scan hop, BW
     - 0 (0)
   * - ``output4.quantum[0]``
     - ``output4.quantum[1]/SI``
     - 14.7
     - output 4 (mc1)
     - scan hop, SA
     - 0 (0)
   * - ``port3.buffer.link[51].link_entry[3]``
     - ``port3.buffer.link[51].link_entry[1]/SI``
     - 14.7
     - buffer 3 (mc0)
     - scan hop, BW
     - 0 (0)
   * - ``port2.buffer.link[42].link_entry[3]``
     - ``port2.buffer.link[42].link_entry[1]/SI``
     - 14.7
     - buffer 2 (tw)
     - scan hop, BW
     - 0 (0)
   * - ``port1.buffer.link[49].link_entry[2]``
     - ``port1.buffer.link[49].link_entry[0]/SI``
     - 14.7
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``port3.buffer.link[8].link_entry[0]``
     - ``port3.buffer.link[8].link_entry[2]/SI``
     - 14.7
     - buffer 3 (mc0)
     - scan hop, BW
     - 0 (0)

.. list-table:: Setup at SS, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[24]``
     - 6480.8
     - AHB pins to AHB registers
     - pins to configuration
     - 15 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[0]``
     - 6493.0
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[13]``
     - 6494.1
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[3]``
     - 6494.7
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[8]``
     - 6494.8
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[2]``
     - 6494.9
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[12]``
     - 6494.9
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[10]``
     - 6495.0
     - AHB pins to AHB registers
     - pins to configuration
     - 15 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[11]``
     - 6495.3
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[43]``
     - 6495.5
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)

.. list-table:: Hold at FF, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``output3.eop_grant``
     - ``port3.buffer.vc[5].head_vc[9]/SI``
     - 12.3
     - output 3 (mc0) to buffer 3 (mc0)
     - scan hop, SA
     - 0 (0)
   * - ``port1.buffer.vc[4].successor_vc[0]``
     - ``port1.buffer.vc[4].successor_vc[2]/SI``
     - 13.8
     - buffer 1 (ll1)
     - scan hop, SA
     - 0 (0)
   * - ``port2.buffer.link[42].link_entry[1]``
     - ``port2.buffer.link[42].link_entry[0]/SI``
     - 14.4
     - buffer 2 (tw)
     - scan hop, BW
     - 0 (0)
   * - ``port2.buffer.link[43].link_entry[1]``
     - ``port2.buffer.link[43].link_entry[2]/SI``
     - 14.7
     - buffer 2 (tw)
     - scan hop, BW
     - 0 (0)
   * - ``port4.buffer.link[72].link_entry[1]``
     - ``port4.buffer.link[72].link_entry[3]/SI``
     - 14.7
     - buffer 4 (mc1)
     - scan hop, BW
     - 0 (0)
   * - ``output4.quantum[0]``
     - ``output4.quantum[1]/SI``
     - 14.7
     - output 4 (mc1)
     - scan hop, SA
     - 0 (0)
   * - ``port3.buffer.link[51].link_entry[3]``
     - ``port3.buffer.link[51].link_entry[1]/SI``
     - 14.7
     - buffer 3 (mc0)
     - scan hop, BW
     - 0 (0)
   * - ``port2.buffer.link[42].link_entry[3]``
     - ``port2.buffer.link[42].link_entry[1]/SI``
     - 14.7
     - buffer 2 (tw)
     - scan hop, BW
     - 0 (0)
   * - ``port1.buffer.link[49].link_entry[2]``
     - ``port1.buffer.link[49].link_entry[0]/SI``
     - 14.7
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``port3.buffer.link[8].link_entry[0]``
     - ``port3.buffer.link[8].link_entry[2]/SI``
     - 14.7
     - buffer 3 (mc0)
     - scan hop, BW
     - 0 (0)
