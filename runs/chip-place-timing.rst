Chip placement timing: reset fan-out and the forwarded host clock
===================================================================

Runs chip-place-1 to chip-place-3 placed the chip on the RTL of the day, with one local change that
these runs share: the core's four scan-out multiplexers were instantiated as ``sg13g2_mux2_1`` cells,
because synthesis folds the RTL's ``test_mode ? scan_chain_end : data`` into an AND gate and leaves no
chain end to connect (see the open items in ``placement-baseline.rst``). The partition was its placed
timing model.

chip-place-1
------------

The first placement repaired slew and load only. It missed by 1 ns::

   Startpoint: rst_n (input port)
   Endpoint: u_core/u_drain/u_host_fifo/write_alive$_DFF_PP0_
             (recovery check against rising-edge clock core_clk)
        1    0.124    0.350    0.208    0.208 ^ u_pad_rst_n/p2c (sg13g2_IOPadIn)
        1    0.030    0.057    0.325    0.533 ^ rebuffer2027/X (sg13g2_buf_8)
        ...
        1    0.041    0.052    0.155   10.211 ^ load_slew10706/X (sg13g2_buf_8)
                                        -0.995   slack (VIOLATED)
   Endpoint: host_data[15] (output port clocked by host_clk_out)
                                        -0.273   slack (VIOLATED)

The reset path crosses the die from the south pad to every domain under the specification's 10 ns bound
on ``rst_n``. It was left as repair_design buffered it, as a chain, since no step had repaired for timing.
The host outputs were timed against a forwarded clock with no latency: with ideal clocks, the data path
counts the 4.4 ns of its output pad into 10 pF, and the clock path counts nothing.

Fix: ``repair_timing -setup`` after ``repair_design`` at placement, at both levels.

chip-place-2
------------

Repair closed the reset path. The host outputs still missed::

   host_last (output port clocked by host_clk_out)
   10.000   clock host_clk_out (rise edge)
    0.000   clock network delay (propagated)
   -0.498   slack (VIOLATED)

With only ``host_clk_out`` propagated, its latency stayed 0, because a generated clock takes its source
latency from its master, and ``host_clk`` was ideal.

Fix: the chip's placement times ``host_clk`` and ``host_clk_out`` propagated (the setting
``forwarded_clocks``). No tree is built on that path, so its pad delay now cancels against the data
pads', as it will once every clock is propagated.

chip-place-3
------------

The worst path was then ``host_data[15]`` at +1.204 ns, and the reset fan-out next at +1.259 ns
(``rst_n`` to ``u_core/u_buf0_station0/port_a_valid``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
     - Worst end
   * - chip-place-1
     - repair_design only
     - -0.995
     - -2.164
     - write_alive recovery from rst_n
   * - chip-place-2
     - with repair_timing -setup
     - -0.498
     - -0.929
     - host_last output
   * - chip-place-3
     - and host_clk propagated
     - +1.204
     - 0.000
     - host_data[15] output

Not checked here: hold. Repair at placement also padded 17 to 34 hold ends, although only setup was asked
for, on port paths whose hold figures rest on ideal clocks (-0.69 ns in chip-place-1, about -2.1 ns once the
host clocks were propagated). Hold is left to the clock tree stage.
