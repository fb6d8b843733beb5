R004: the project's own checks on bad inputs
============================================

Each check that the project writes was run once on an input made wrong on
purpose, and failed. None of the bad inputs is committed.

======================================= ================================================= ===================================================
check                                   bad input                                         result
======================================= ================================================= ===================================================
``model/check_model.py``                ``--fault half-even`` (rounding swapped)          492 passed, 23 failed, exit 1
``tb/gen_vectors.py --check``           one character changed in ``top_ahb.prog.hex``     ``out of date: top_ahb.prog.hex``, exit 1
``tb/gen_lane_vectors.py --check``      one character changed in ``lane_mask.hex``        ``lane_mask.hex: STALE``, exit 1
``tests/check_kept_flops.sh``           lane netlist with ``round_tie_q`` removed         ``FAIL: u_booth.u_round.round_tie_q is missing``
``flow/check_floorplan.tcl``            SRAM B moved 10 um north                          ``macro.south``, three keep-out sides, ``keepout.cells``
``flow/check_floorplan.tcl``            SRAM A turned to R0                               ``macro.orient``, ``macro.channel.ab``
``flow/check_floorplan.tcl``            ``wr_data[0]`` moved to the south edge on M4      ``pins.edge``, ``port.registers`` (165.4 um)
``flow/check_floorplan.tcl``            ``wr_data[0]`` on M3 at the north edge            ``pins.edge``
``flow/check_floorplan.tcl``            die and core 10% wider                            outline, ``aspect``, ``utilisation``, ``pins.groups``
``flow/check_floorplan.tcl``            chain report with a 401-flop chain                ``scan.length``
``flow/check_floorplan.tcl``            one flop missing from the chain report            ``scan.flops``, ``scan.continuity``
``flow/check_floorplan.tcl``            a garbled line in the chain report                ``scan.report unparsed lines``
``flow/check_floorplan.tcl``            settings without ``signal_layers``                ``routing.layers could not run``
======================================= ================================================= ===================================================

Every floorplan case exited 1. On the placed databases of commit
``cd5fa2e`` the floorplan check passes 26 of 26 items on the lane and 24 of
24 on the top.
