Top placement and crossbar stages (r03)
=======================================

The first top placement, with a lane view from the placed lane, met setup at
SS (+27.6 ps) but the crossbar stages ran 178 to 203 um, over the 150 um rule
(DR-8). The placer had spread the hub and bank registers by their other loads
and by the scan chain wires after stitching.

We fenced the hub request and return registers into three boxes in the middle
40 um of the band and each bank's request and read registers beside its own
SRAM pins, and dropped the second global placement after stitching. The
stages then measured (``scripts/crossbar_wires.py``)::

    lane request -> hub request    144.2 um  u_lane0/xbar_req_valid -> hub_wdata[778]
    hub request  -> bank request   135.0 um  hub_wdata[936] -> u_bank7.request_wdata[40]
    bank read    -> hub return     134.9 um  u_bank7.read_data[127] -> return_data[383]
    hub return   -> lane port      103.8 um  return_data[136] -> u_lane1/xbar_rsp_data[8]

The first stage keeps only 5.8 um of margin. The channels between the lanes
carry a hard placement blockage, because the placer put 31 logic cells into a
soft one, so repeaters cannot go there either. Not checked in this run:
crossings, timing after the clock tree, and IR drop.
