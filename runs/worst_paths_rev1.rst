Worst paths of revision 1's sign-off
====================================

These are the ten worst setup paths at SS and the ten worst hold paths at FF of revision 1's layout (run 26, signed off as run 27), in both modes, on sign-off's own parasitics. ``make signoff-rev1`` made the tables below with ``scripts/worst_paths.tcl`` and ``scripts/worst_paths.py`` after its sign-off run. Its worst slacks equal sign-off's own figures to 0.01 ps.

Setup, mode ``func``. All ten paths now run from ``tw``'s receive register through the route lookup and the routed bit of port 2 into the owed-credit counts of port 2's admission unit. Revision 1's patch put a NAND and an AND on that routed bit, so these paths lost 35.3 ps against release 1.1's worst of +47.0 ps (at release 1.1, one such path was among the ten). The ECO stage resized seven cells of release 1.1 and the patch's NAND to recover them, within the frozen placement. A routed flag per route-table entry, written with the table, would take the lookup and the new compare off this path in a later layout.

Hold, mode ``func``. As on release 1.1, the worst are scan hops at 14.1 ps and up, which the patch did not touch.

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
     - 11.71
     - 30.59
     - 11.71
     - 30.59
   * - func
     - FF
     - 269.98
     - 14.10
     - 269.98
     - 14.10
   * - shift
     - SS
     - 6502.24
     - 30.59
     - 6502.24
     - 30.59
   * - shift
     - FF
     - 6714.54
     - 14.10
     - 6714.54
     - 14.10

.. list-table:: Setup at SS, mode func
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
     - Units
     - Stage
     - Cells (adders)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[4].owed_vc[7]``
     - 11.7
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 26 (6)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[2].owed_vc[6]``
     - 21.6
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 27 (4)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[1].owed_vc[7]``
     - 22.4
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 25 (6)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[4].owed_vc[6]``
     - 24.1
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 25 (7)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[3].owed_vc[7]``
     - 25.7
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 25 (8)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[2].owed_vc[7]``
     - 27.6
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 27 (4)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[1].owed_vc[6]``
     - 27.7
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 24 (7)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[6].owed_vc[6]``
     - 32.6
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 28 (6)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[5].owed_vc[7]``
     - 32.6
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 26 (2)
   * - ``port2.input.receive_data[5]``
     - ``port2.admission.vc[0].owed_vc[7]``
     - 33.4
     - input 2 (tw) to admission 2 (tw)
     - RX to admission loop
     - 24 (8)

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
     - 6502.2
     - AHB pins to AHB registers
     - pins to configuration
     - 12 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[33]``
     - 6513.2
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[54]``
     - 6513.6
     - AHB pins to AHB registers
     - pins to configuration
     - 13 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.class_reserve[22]``
     - 6515.3
     - AHB pins to AHB registers
     - pins to configuration
     - 13 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.error_response``
     - 6516.8
     - AHB pins to AHB registers
     - pins to configuration
     - 11 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[53]``
     - 6516.9
     - AHB pins to AHB registers
     - pins to configuration
     - 13 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[28]``
     - 6517.2
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[30]``
     - 6517.4
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[31]``
     - 6517.4
     - AHB pins to AHB registers
     - pins to configuration
     - 14 (4)
   * - ``ahb_hwdata[3]``
     - ``ahb_regs.vc_reserve[24]``
     - 6517.7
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
