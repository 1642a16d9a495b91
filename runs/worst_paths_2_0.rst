Worst paths of release 2.0's sign-off
=====================================

These are the ten worst setup paths at SS and the ten worst hold paths at FF of release 2.0's layout (run 31), in both modes, on sign-off's own parasitics. ``scripts/worst_paths.tcl`` of commit ``e0878dd`` and ``scripts/worst_paths.py`` made the tables below from run 31's final DEF and sign-off parasitics, after the same target in run 31 had stopped on the spare cells' open outputs (``signoff_2_0.rst``). Its worst slacks equal sign-off's own figures to 0.01 ps.

Setup, mode ``func``. Nine of the ten paths end in the admission loops of ports 0 to 3, from one VC's surplus or a class flag through the free count and the threshold compare to another VC's count, and one runs from ``ahb_hwdata`` into a class reserve register. Revision 1's route-lookup path of port 2, which held all ten worst paths of release 1.2's ECO, is not among them in a layout made from revision 1's own synthesis.

Hold, mode ``func``. The worst runs from an output unit's grant register into a buffer manager's head register (12.3 ps), and the next between a buffer manager's successor registers (13.8 ps).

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
     - 30.90
     - 16.37
     - 30.90
     - 16.37
   * - func
     - FF
     - 254.63
     - 12.27
     - 254.63
     - 12.27
   * - shift
     - SS
     - 6481.88
     - 16.37
     - 6481.88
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
     - 30.9
     - admission 3 (mc0)
     - admission loop
     - 26 (4)
   * - ``port0.admission.vc[0].surplus_vc[1]``
     - ``port0.admission.free_slots[2]``
     - 32.8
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
   * - ``port3.admission.vc[3].surplus_vc[3]``
     - ``port3.admission.vc[6].surplus_vc[7]``
     - 36.2
     - admission 3 (mc0)
     - admission loop
     - 26 (4)
   * - ``port1.admission.class_applied[1][0]``
     - ``port1.admission.vc[0].owed_vc[7]``
     - 36.7
     - admission 1 (ll1)
     - admission loop
     - 29 (5)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[24]``
     - 36.8
     - AHB pins to AHB registers
     - pins to configuration
     - 15 (6)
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
     - 6481.9
     - AHB pins to AHB registers
     - pins to configuration
     - 15 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[0]``
     - 6494.0
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[13]``
     - 6495.3
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[3]``
     - 6495.8
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[2]``
     - 6495.9
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[8]``
     - 6496.1
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[12]``
     - 6496.2
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.class_reserve[10]``
     - 6496.4
     - AHB pins to AHB registers
     - pins to configuration
     - 15 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[11]``
     - 6496.5
     - AHB pins to AHB registers
     - pins to configuration
     - 16 (6)
   * - ``ahb_hwdata[0]``
     - ``ahb_regs.vc_reserve[43]``
     - 6496.6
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
