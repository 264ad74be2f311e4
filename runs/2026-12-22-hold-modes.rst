Hold in both modes
==================

The first complete allocator layout met every functional check and failed
hold in the shift mode by 37.8 ps at SS and 26.4 ps at FF, on the
register-port inputs. The functional constraints bound the register-port
crossing with ``set_max_delay`` and cut its hold check, while the shift
constraints time every port against the clock, with a hold check. Hold had
been repaired in the functional mode with ``scan_en`` set free, which pads
the scan paths but never sees these ports.

A hold repair under the shift constraints, with setup repaired in the
functional mode in the stage after it, came within 1.6 ps, since the later
repair sized the gates in front of the ports::

    Startpoint: rac_addr[13] (input port clocked by clk)
    Endpoint: u_regport.op_addr[13]$_SDFFE_PP0P_
    Corner: ff
            -1.6   slack (VIOLATED)

Each stage from the hold repair on now loads both modes at both corners in
one session (the functional mode on the corners' own scenes and two more
scenes for shift), so that every setup and hold repair sees all checks at
once. The final stage times all four scenes from the same session.

.. list-table::
   :header-rows: 1

   * - hold repair
     - setup at SS, func (ps)
     - hold at FF, func (ps)
     - hold at FF, shift (ps)
   * - functional mode, scan_en free
     - +20.8
     - +8.6
     - -26.4
   * - shift mode, then setup in the functional mode
     - +17.4
     - +6.4
     - -1.6
   * - both modes in every repair, with port buffers
     - +13.0
     - +9.9
     - +9.9

Not checked: the typical corner is not repaired, and sign-off found its
hold at +14 ps in the allocator's first run.
