Worst paths of the final sign-off
=================================

These are the ten worst setup paths at SS and the ten worst hold paths at FF of layout run 25, in both modes, on sign-off's own parasitics. ``make worst-paths`` made the tables below with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py``, after the sign-off run of ``make signoff``. Its worst slacks equal sign-off's own figures to 0.01 ps. The units and stages come from the hierarchy and the register names, with the stages of the specification.

Setup, mode ``func``. Eight of the ten paths run from a VC's surplus count through the pool's free count into ``free_slots``, one from a receive register into an owed-credit count, and one from the AHB write data into the AHB slave's ready. All but the last are the admission loop, which ends in a chain of four to eleven full adders. What would be tried next is a carry-save form of the free count, and a routed flag per route-table entry, written with the table, so that the lookup becomes a one-bit selection.

Hold, mode ``func``. All ten are scan hops, at 14.1 to 15.2 ps, between registers that share a chain. None misses, and hold repair has left them at its target. What would be tried next to save hold buffers is to order the clock leaves of each chain by clock arrival as well as by place, so that each hop runs from a later leaf to an earlier one.

Mode ``shift`` meets setup with over 6.5 ns at its 10 ns clock, and its hold paths are the same scan hops.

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
     - 46.99
     - 30.59
     - 46.99
     - 30.59
   * - func
     - FF
     - 270.19
     - 14.10
     - 270.19
     - 14.10
   * - shift
     - SS
     - 6504.06
     - 30.59
     - 6504.06
     - 30.59
   * - shift
     - FF
     - 6714.75
     - 14.10
     - 6714.75
     - 14.10

.. list-table:: Setup at SS, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port4.admission.vc[0].surplus_vc[1]``
     - ``port4.admission.free_slots[5]``
     - 47.0
     - admission 4 (mc1)
     - admission loop
     - 28 (6)
   * - ``port1.input.receive_data[0]``
     - ``port1.admission.vc[5].owed_vc[7]``
     - 52.2
     - input 1 (ll1) to admission 1 (ll1)
     - RX to admission loop
     - 23 (6)
   * - ``port1.admission.vc[1].surplus_vc[1]``
     - ``port1.admission.free_slots[3]``
     - 52.4
     - admission 1 (ll1)
     - admission loop
     - 30 (7)
   * - ``port3.admission.vc[4].surplus_vc[0]``
     - ``port3.admission.free_slots[2]``
     - 53.2
     - admission 3 (mc0)
     - admission loop
     - 32 (11)
   * - ``port4.admission.vc[0].surplus_vc[1]``
     - ``port4.admission.free_slots[4]``
     - 56.2
     - admission 4 (mc1)
     - admission loop
     - 29 (6)
   * - ``port4.admission.vc[0].surplus_vc[1]``
     - ``port4.admission.free_slots[7]``
     - 57.2
     - admission 4 (mc1)
     - admission loop
     - 28 (6)
   * - ``port2.admission.vc[1].surplus_vc[1]``
     - ``port2.admission.free_slots[2]``
     - 57.9
     - admission 2 (tw)
     - admission loop
     - 31 (7)
   * - ``port1.admission.vc[0].surplus_vc[1]``
     - ``port1.admission.free_slots[5]``
     - 58.5
     - admission 1 (ll1)
     - admission loop
     - 32 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.ready``
     - 58.6
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (4)
   * - ``port1.admission.vc[1].surplus_vc[1]``
     - ``port1.admission.free_slots[6]``
     - 58.7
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
   * - ``output3.tx_valid``
     - ``port0.buffer.vc[4].successor_vc[7]/SI``
     - 14.1
     - output 3 (mc0) to buffer 0 (ll0)
     - scan hop, TX to SA
     - 0 (0)
   * - ``port1.buffer.link[32].link_entry[1]``
     - ``port1.buffer.link[47].link_entry[1]/SI``
     - 14.5
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``port0.buffer.vc[6].successor_vc[2]``
     - ``port0.buffer.vc[3].successor_vc[4]/SI``
     - 14.7
     - buffer 0 (ll0)
     - scan hop, SA
     - 1 (0)
   * - ``port3.input.receive_data[8]``
     - ``port3.input.receive_data[17]/SI``
     - 14.8
     - input 3 (mc0)
     - scan hop, RX
     - 0 (0)
   * - ``port2.input.receive_data[119]``
     - ``port2.input.receive_data[118]/SI``
     - 15.0
     - input 2 (tw)
     - scan hop, RX
     - 0 (0)
   * - ``port3.buffer.link[55].link_entry[9]``
     - ``port3.buffer.link[79].link_entry[9]/SI``
     - 15.0
     - buffer 3 (mc0)
     - scan hop, BW
     - 0 (0)
   * - ``output2.select_read[3]``
     - ``output1.select_read[0]/SI``
     - 15.1
     - output 2 (tw) to output 1 (ll1)
     - scan hop, BR
     - 0 (0)
   * - ``port1.buffer.link[90].link_entry[5]``
     - ``port1.buffer.link[91].link_entry[2]/SI``
     - 15.1
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``port4.buffer.link[64].link_entry[2]``
     - ``port4.buffer.link[64].link_entry[3]/SI``
     - 15.1
     - buffer 4 (mc1)
     - scan hop, BW
     - 0 (0)
   * - ``output0.tx_vc[0]``
     - ``port0.input.receive_data[127]/SI``
     - 15.2
     - output 0 (ll0) to input 0 (ll0)
     - scan hop, TX to RX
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
     - ``ahb_regs.ready``
     - 6504.1
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[33]``
     - 6515.0
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[54]``
     - 6515.4
     - AHB pins to AHB registers
     - pins to configuration
     - 13 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.class_reserve[22]``
     - 6517.1
     - AHB pins to AHB registers
     - pins to configuration
     - 13 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.error_response``
     - 6518.7
     - AHB pins to AHB registers
     - pins to configuration
     - 11 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[53]``
     - 6518.7
     - AHB pins to AHB registers
     - pins to configuration
     - 13 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[28]``
     - 6519.1
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[30]``
     - 6519.2
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[31]``
     - 6519.3
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[24]``
     - 6519.5
     - AHB pins to AHB registers
     - pins to configuration
     - 11 (4)

.. list-table:: Hold at FF, mode shift
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``output3.tx_valid``
     - ``port0.buffer.vc[4].successor_vc[7]/SI``
     - 14.1
     - output 3 (mc0) to buffer 0 (ll0)
     - scan hop, TX to SA
     - 0 (0)
   * - ``port1.buffer.link[32].link_entry[1]``
     - ``port1.buffer.link[47].link_entry[1]/SI``
     - 14.5
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``port0.buffer.vc[6].successor_vc[2]``
     - ``port0.buffer.vc[3].successor_vc[4]/SI``
     - 14.7
     - buffer 0 (ll0)
     - scan hop, SA
     - 1 (0)
   * - ``port3.input.receive_data[8]``
     - ``port3.input.receive_data[17]/SI``
     - 14.8
     - input 3 (mc0)
     - scan hop, RX
     - 0 (0)
   * - ``port2.input.receive_data[119]``
     - ``port2.input.receive_data[118]/SI``
     - 15.0
     - input 2 (tw)
     - scan hop, RX
     - 0 (0)
   * - ``port3.buffer.link[55].link_entry[9]``
     - ``port3.buffer.link[79].link_entry[9]/SI``
     - 15.0
     - buffer 3 (mc0)
     - scan hop, BW
     - 0 (0)
   * - ``output2.select_read[3]``
     - ``output1.select_read[0]/SI``
     - 15.1
     - output 2 (tw) to output 1 (ll1)
     - scan hop, BR
     - 0 (0)
   * - ``port1.buffer.link[90].link_entry[5]``
     - ``port1.buffer.link[91].link_entry[2]/SI``
     - 15.1
     - buffer 1 (ll1)
     - scan hop, BW
     - 0 (0)
   * - ``port4.buffer.link[64].link_entry[2]``
     - ``port4.buffer.link[64].link_entry[3]/SI``
     - 15.1
     - buffer 4 (mc1)
     - scan hop, BW
     - 0 (0)
   * - ``output0.tx_vc[0]``
     - ``port0.input.receive_data[127]/SI``
     - 15.2
     - output 0 (ll0) to input 0 (ll0)
     - scan hop, TX to RX
     - 0 (0)
