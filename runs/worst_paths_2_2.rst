Worst paths of release 2.2's sign-off
=====================================

These are the ten worst setup paths at SS and the ten worst hold paths at FF of release 2.2's layout (run 42), in both modes, on sign-off's own parasitics. ``make r22-worst-paths`` made the tables below with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py`` within run 42, and its worst slacks equal sign-off's own figures to 0.01 ps.

Nine of the ten worst setup paths in mode ``func`` are admission loops from ``surplus_vc`` to ``free_slots`` and ``surplus_vc``, from +37.0 to +50.8 ps, and one runs from the twin port's receive register into the admission loop (+48.7 ps). Release 2.1's ten were nine admission loops and one AHB write path, from +30.7 to +37.2 ps (``worst_paths_2_1.rst``). None of these setup paths starts or ends at the stages that revision 3 clears or at its weight copy.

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
     - 37.04
     - 24.85
     - 37.04
     - 24.85
   * - func
     - FF
     - 265.29
     - 14.22
     - 265.29
     - 14.21
   * - shift
     - SS
     - 6500.49
     - 24.85
     - 6500.49
     - 24.85
   * - shift
     - FF
     - 6709.48
     - 14.22
     - 6709.48
     - 14.21

.. list-table:: Setup at SS, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port3.admission.vc[2].surplus_vc[8]``
     - ``port3.admission.free_slots[4]``
     - 37.0
     - admission 3 (mc0)
     - admission loop
     - 33 (8)
   * - ``port0.admission.vc[1].surplus_vc[8]``
     - ``port0.admission.free_slots[3]``
     - 44.9
     - admission 0 (ll0)
     - admission loop
     - 32 (10)
   * - ``port2.admission.vc[2].surplus_vc[0]``
     - ``port2.admission.free_slots[3]``
     - 45.2
     - admission 2 (tw)
     - admission loop
     - 31 (6)
   * - ``port2.admission.vc[2].surplus_vc[0]``
     - ``port2.admission.free_slots[5]``
     - 45.5
     - admission 2 (tw)
     - admission loop
     - 30 (6)
   * - ``port1.admission.vc[4].surplus_vc[3]``
     - ``port1.admission.free_slots[2]``
     - 46.1
     - admission 1 (ll1)
     - admission loop
     - 34 (2)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[6].owed_vc[7]``
     - 48.7
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 26 (6)
   * - ``port3.admission.vc[5].surplus_vc[0]``
     - ``port3.admission.vc[6].surplus_vc[2]``
     - 48.9
     - admission 3 (mc0)
     - admission loop
     - 26 (6)
   * - ``port3.admission.vc[2].surplus_vc[8]``
     - ``port3.admission.vc[0].surplus_vc[3]``
     - 49.4
     - admission 3 (mc0)
     - admission loop
     - 30 (8)
   * - ``port4.admission.vc[0].surplus_vc[1]``
     - ``port4.admission.vc[3].surplus_vc[7]``
     - 50.8
     - admission 4 (mc1)
     - admission loop
     - 30 (8)
   * - ``port1.admission.vc[2].surplus_vc[1]``
     - ``port1.admission.vc[4].surplus_vc[7]``
     - 50.8
     - admission 1 (ll1)
     - admission loop
     - 30 (7)

.. list-table:: Hold at FF, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port3.input.receive_data[19]``
     - ``port2.buffer.link[80].link_entry[0]/SI``
     - 14.2
     - input 3 (mc0) to buffer 2 (tw)
     - scan hop, RX to BW
     - 0 (0)
   * - ``output3.tx_data[62]``
     - ``port4.buffer.vc[2].tail_vc[2]/SI``
     - 14.3
     - output 3 (mc0) to buffer 4 (mc1)
     - scan hop, TX to BW
     - 0 (0)
   * - ``port2.buffer.write_link[6]``
     - ``port2.buffer.write_link[8]/SI``
     - 14.4
     - buffer 2 (tw)
     - scan hop, RC
     - 0 (0)
   * - ``port3.input.receive_data[7]``
     - ``port3.input.receive_data[6]/SI``
     - 14.5
     - input 3 (mc0)
     - scan hop, RX
     - 0 (0)
   * - ``port3.buffer.link[46].link_entry[0]``
     - ``port3.buffer.link[62].link_entry[7]/SI``
     - 14.5
     - buffer 3 (mc0)
     - scan hop, BW
     - 0 (0)
   * - ``port3.buffer.vc[0].successor_vc[6]``
     - ``port3.buffer.vc[1].head_vc[8]/SI``
     - 15.3
     - buffer 3 (mc0)
     - scan hop, SA
     - 1 (0)
   * - ``ahb_regs.vc_reserve[54]``
     - ``port4.admission.vc[7].reserve_vc[2]/SI``
     - 15.3
     - AHB registers to admission 4 (mc1)
     - scan hop, configuration to admission loop
     - 1 (0)
   * - ``port1.buffer.write_data[15]``
     - ``port1.buffer.write_data[36]/SI``
     - 15.4
     - buffer 1 (ll1)
     - scan hop, RC
     - 0 (0)
   * - ``port1.input.receive_data[122]``
     - ``port1.input.receive_data[124]/SI``
     - 15.5
     - input 1 (ll1)
     - scan hop, RX
     - 0 (0)
   * - ``port3.admission.class_applied[2][0]``
     - ``port3.admission.shift[1]/SI``
     - 15.5
     - admission 3 (mc0)
     - scan hop, admission loop
     - 0 (0)

.. list-table:: Setup at SS, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[3]``
     - 6500.5
     - AHB pins to AHB registers
     - pins to configuration
     - 13 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[24]``
     - 6502.7
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[51]``
     - 6503.0
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[23]``
     - 6503.5
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[52]``
     - 6504.2
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[37]``
     - 6505.4
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[45]``
     - 6506.3
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[16]``
     - 6506.3
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[38]``
     - 6507.2
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[17]``
     - 6507.4
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (2)

.. list-table:: Hold at FF, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port3.input.receive_data[19]``
     - ``port2.buffer.link[80].link_entry[0]/SI``
     - 14.2
     - input 3 (mc0) to buffer 2 (tw)
     - scan hop, RX to BW
     - 0 (0)
   * - ``output3.tx_data[62]``
     - ``port4.buffer.vc[2].tail_vc[2]/SI``
     - 14.3
     - output 3 (mc0) to buffer 4 (mc1)
     - scan hop, TX to BW
     - 0 (0)
   * - ``port2.buffer.write_link[6]``
     - ``port2.buffer.write_link[8]/SI``
     - 14.4
     - buffer 2 (tw)
     - scan hop, RC
     - 0 (0)
   * - ``port3.input.receive_data[7]``
     - ``port3.input.receive_data[6]/SI``
     - 14.5
     - input 3 (mc0)
     - scan hop, RX
     - 0 (0)
   * - ``port3.buffer.link[46].link_entry[0]``
     - ``port3.buffer.link[62].link_entry[7]/SI``
     - 14.5
     - buffer 3 (mc0)
     - scan hop, BW
     - 0 (0)
   * - ``port3.buffer.vc[0].successor_vc[6]``
     - ``port3.buffer.vc[1].head_vc[8]/SI``
     - 15.3
     - buffer 3 (mc0)
     - scan hop, SA
     - 1 (0)
   * - ``ahb_regs.vc_reserve[54]``
     - ``port4.admission.vc[7].reserve_vc[2]/SI``
     - 15.3
     - AHB registers to admission 4 (mc1)
     - scan hop, configuration to admission loop
     - 1 (0)
   * - ``port1.buffer.write_data[15]``
     - ``port1.buffer.write_data[36]/SI``
     - 15.4
     - buffer 1 (ll1)
     - scan hop, RC
     - 0 (0)
   * - ``port1.input.receive_data[122]``
     - ``port1.input.receive_data[124]/SI``
     - 15.5
     - input 1 (ll1)
     - scan hop, RX
     - 0 (0)
   * - ``port3.admission.class_applied[2][0]``
     - ``port3.admission.shift[1]/SI``
     - 15.5
     - admission 3 (mc0)
     - scan hop, admission loop
     - 0 (0)
