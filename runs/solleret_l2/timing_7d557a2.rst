Top setup misses of flow commit 7d557a2, by path group
=======================================================

Run: the routed top of flow commit 7d557a2 (RTL freeze 5a763fa), ``final.odb`` with its
``final.spef`` at both corners, the functional constraints, timed in one OpenROAD session at the
slow corner. Every endpoint with negative setup slack was listed with its worst path's start point
(1,677 endpoints), and the endpoints were grouped by unit and register with the indices dropped.
The sign-off run of the same layout gave -288.6 ps on its worst output and -283.1 ps on its worst
register (``floorplan_4ec021e.rst``); this session reads -337.3 ps, the flow's own final figure.

.. code-block:: text

   worst_ps  endpoints  start -> end
    -337.3        4  u_xbar_req.haul_payload[] -> scan_out[]
    -287.5        6  cuN_req_valid -> u_portN.u_ingress.gen_entry[].u_gate.u_icg/ENA
    -263.3      261  cuN_req_addr[] -> u_portN.u_ingress.entry[]/D
    -244.3        4  u_xbar_req.haul_residue[] -> u_bankN/req_residue[]
    -241.2        3  u_linkN.req_haul_payload[] -> scan_out[]
    -215.4      270  cuN_req_data[] -> u_portN.u_ingress.entry[]/D
    -213.9       72  u_xbar_req.xbar_payload[] -> u_xbar_req.haul_payload[]/D
    -206.5       22  u_bankN -> u_release.rel_ack[]/D
    -179.1        5  u_rst.top_stage[] -> u_err_count.err_pulse[]/D
    -173.7        6  u_rst.top_stage[] -> u_ctrl.flush_busy[]/D
    -168.9        2  u_bankN -> u_xbar_rsp.gen_bank[].u_queue.head_valid/D
    -147.5      251  u_xbar_rsp.gen_bank[].u_queue.read_pointer[] -> u_portN.egress_data[]/D
    -144.1        4  u_bankN -> u_xbar_req.gen_bank[].u_credit.available/D
    -141.0       19  cuN_req_mask[] -> u_portN.u_ingress.entry[]/D
    -133.5        2  u_portN.ready_q -> cuN_req_ready
    -131.4        9  cuN_rsp_ready -> u_portN.u_ingress.gen_entry[].u_gate.u_icg/ENA
    -131.3      347  u_bankN -> u_xbar_rsp.gen_bank[].u_queue.gen_entry[].stored[]/D
    (and 185 endpoints from cuN_rsp_ready into the response queues, their credits and arbiters)

Causes
------

* Compute inputs. Port 7's pins stand at x 319 to 357 um on the south edge; its ingress entries
  were placed at a mean x of 69 um, beside the crossbars. The input budget leaves 535 ps after the
  380 ps of the network interface, and the wire from pin to entry took 650 ps in nine slew
  buffers. The inputs also reach the entries' clock-gate enables, whose gates are clocked up to
  230 ps before the registers' mean.
* ``rsp_ready`` decides the egress load, the response-queue pops and, through the port's own
  error answer, the ingress pop, so it runs from the pins into the crossbar.
* The top's reset leaves one register of ``u_rst`` and reaches every top flop, from the north strip
  to the link stages.
* Scan outputs. The chains of the south row end in the pin-edge strip, 300 um from their outputs
  on the north edge, which are timed with the 380 ps budget in function.
* Long haul. ``xbar_payload`` of bank 3 stands at (31, 102) um and its long-haul register at
  (506, 129) um, beside bank 3's pins, where the bank's input budget holds it. The 500 um between
  took 950 ps in 15 buffers. The bank's responses, ``rel_ack`` pulses and credits cross the same
  distance to the port end in one cycle.

Changes that follow (RTL change after the freeze, with this record as its reason)
--------------------------------------------------------------------------------

* Each port takes a pin register by its pins, and its ready comes from a credit count there. The
  ingress queue grows to four entries, so that a port still accepts a request every cycle. The
  read-hit latency becomes 9 cycles, against the limit of 11.
* The egress becomes a queue of two entries, entered only while a place is free by its registers,
  so ``rsp_ready`` only pops it.
* ``u_rst`` gives each of the top's 21 units a distribution chain of its own, of the same two
  stages, so all units still leave reset in the same cycle.
* ``rel_ack`` pulses take a long-haul register before the receive register.
* The flow ends each chain on a flop of its own nearest its scan output, chosen before the pieces
  are cut.

Not changed: a second long-haul stage on the request side, which would lengthen the request credit
loop past the bank's six input entries, and the response path from the banks, whose credit loop
sets the response queue depth. Both stay open in this pass.
