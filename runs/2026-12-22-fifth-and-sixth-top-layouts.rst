Fifth and sixth top layouts: port nets, net lengths, grid and the shift lead
===========================================================================

The release run at commit 5f4023a (fourth-top-layout) left the top SIGNOFF OPEN
on shift hold (-10.0 ps at FF on the DFI inputs), slew (26 pins at SS), static
IR (1.58% VDD) and the port-buffer item, where ``line2_ready`` met logic with no
buffer. This record follows two layouts built after it. Neither went through a
whole sign-off run; the README's figures still come from 5f4023a.

Changes in the fifth layout
---------------------------

Each has its own commit and reason:

* 0b0f508: the balanced clock branches name their buffers' output nets apart
  from the buffers (``leaf_net``, ``node_net``), so the layout's netlist is legal
  Verilog without the finish stage's renaming. The lane's stages rebuilt byte
  for byte (its four views compare equal to the committed ones).
* 7bdc458 (``HOLD_PORT_NETS``): the top's data port nets are held from the clock
  tree stage on, so that setup repair may size a port's buffer but no longer
  splits its net, as it did on ``line2_ready`` (4,903 port nets held).
* a42fc11: the lanes' scan_clk branch leads the top's registers by 247 ps
  (was 202).
* 9dde223: M8 and M9 straps every 10.8 um (were 21.6 um) and M7 straps every
  5.4 um over the lanes. The specification's power grid section derives the
  pitch from the SRAMs' currents.
* f773303, 44cc442, 4fb5439: the nets that a lane drives and each level of the
  balanced branches are kept near their pins' span during routing (1.25 times
  plus 10 um, each branch level to one length within 5 um); the delay chains
  aim at 560 ps (core_clk) and 575 ps (cfg_clk).

Fifth layout (flow of 4fb5439)
------------------------------

``make place-top cts-top global-route-top route-top finish-top`` on eight
threads, figures from the stage reports:

==========================  ===================  ===============================
Stage                       Fourth (8f93be7)     Fifth (4fb5439)
==========================  ===================  ===============================
core_clk mean after chains  --                   571.4 ps (target 560)
cfg_clk mean after chains   --                   591.1 ps
global route overflow       2,449                2,254
routed core_clk mean        634.4 ps (measure)   592.4 ps, cfg_clk 592.8 ps
detailed route violations   0                    0 (21 nets over their length)
ECO setup, function (SS)    +16.3 ps             +26.0 ps
ECO hold, function (FF)     --                   +10.4 ps
ECO hold, shift (FF)        -60.0 ps             -32.8 ps (DFI inputs)
slew pins over (flow)       28                   50
==========================  ===================  ===============================

Sign-off's slack check alone on the routed DEF of the fifth layout (``signoff
run signoff/mlp_top.toml --only slack``, in a folder of its own, 1,198 s):
setup +27.5 ps; hold in func_hi and func_lo -6.4 ps at FF on six endpoints
(``u_chan1.next_req_addr[2]`` to ``u_lane2/ctl_req_addr[2]``, before the ECO's
hold repair); shift hold -20.6 ps at TT (535 endpoints) and -37.1 ps at FF
(1,160 endpoints, ``dfi1_rddata[49]`` to ``u_lane1``). On that path the
reference register ``u_chan3.u_order.bank_of[10]`` sees scan_clk at 416.2 ps
and ``u_lane1/scan_clk`` at 373.4 ps, against the lane's 73.2 ps of input hold
and 8 ps of uncertainty. The lead set at SS did not carry to FF: in shift the
registers' clock path (repeaters, the test mux and the delay chain, all cells)
takes about 0.57 of its SS delay at FF, and the lanes' branch (strong buffers on
long wires) about 0.77.

The finish stage and the whole sign-off did not run on the fifth layout: the
machine was shut down while its views were written, and its build folder was
lost.

Sixth layout (flow of 2a2ae22)
------------------------------

The build folder was rebuilt from an empty one. The lane's flow took about two
minutes and gave the committed views byte for byte. The sixth layout is the
fifth's flow with the lanes' scan_clk lead at 310 ps, set from the fifth's
sign-off figures above (63 ps more at SS for 48 ps at FF).

At the tree stage (``branches_shift.txt``): registers in shift at 711.9 ps
mean, the lanes' scan_clk tree at 386.2 ps, one BUFx2 of chain, 407.0 ps at the
lane pins against a target of 401.9 ps.

Stage reports (setup at SS, hold at FF, every mode in one session):

=======================  ============  ============  ============================
Stage                    Setup (func)  Hold (func)   Hold, shift (SS / FF)
=======================  ============  ============  ============================
global route, repaired   +21.7 ps      +10.7 ps      -44.8 / -19.0 ps
detailed route           -58.2 ps      --            -- / -87.5 ps
ECO                      -51.9 ps      +7.6 ps       -115.7 / -87.2 ps
=======================  ============  ============  ============================

The ECO left 63 pins over the slew limit (flow count). A timing session on the
ECO database (shift mode, both corners, extracted wires; an interactive script,
not kept) split shift hold by class:

===========================  ===========  ==========  ===========================
Class                        SS           FF          Endpoints below 0 (FF)
===========================  ===========  ==========  ===========================
input ports to lanes         +141.5 ps    +58.6 ps    0 of 1,320
top registers to lanes       +257.0 ps    +123.0 ps   0 of 2,368
lanes to output ports        -115.7 ps    -87.2 ps    1,168 of 1,328
lanes to top registers       +4.1 ps      -32.4 ps    86 of 5,004
===========================  ===========  ==========  ===========================

The worst path, at FF::

    258.52  258.52   clock network delay (propagated)
      0.00  258.52 ^ u_lane2/scan_clk (mlp_lane)
    177.14  435.71 v u_lane2/dfi_wrdata[68] (mlp_lane)
    ...
    515.37  515.37   clock network delay (propagated)   (capture, reference register)
      8.00  523.37   clock uncertainty
            523.37 ^ u_chan1.u_port0.lane_wr_data[178]$_DFF_P_/CLK
    -87.51   slack (VIOLATED)

Diagnosis
---------

* The lead moved the DFI inputs from -32.8 ps (fifth, flow) to +58.6 ps, and the
  outputs from a margin to -87.2 ps. The inputs' and outputs' slacks sum to
  -28.6 ps at FF in this layout, so in the flow's timing no single lead meets
  both: the lane's window at FF (177 ps from scan_clk to a DFI output, less
  73 ps of hold at a DFI input and the two 8 ps uncertainties) is smaller than
  the 5% derates on two clock paths of about 515 ps (the reference register)
  and 260 ps (the lane pin) that part at the scan_clk port. The fourth layout's
  figures (inputs -10.0 ps in sign-off, outputs about 100 ps to spare) imply a
  wider window; why the two layouts differ by this much is not found.
* From the tree stage to detailed routing, the registers' shift clock grew by
  about 68 ps at SS (711.9 ps to 780.4 ps mean), 52 ps of it on the repeated
  scan_clk wire to core_clk's test mux (273.5 ps to 325.1 ps at the mux), while
  the lanes' branch grew by 16 ps. The lead set at the tree stage therefore
  does not hold to the routed design.
* The two scan_clk wires run side by side from the scan_clk port at the west
  edge (0, 73.9 um) to x = 297 um: the registers' to core_clk's test mux at
  (296.8, 157.7) um and the lanes' to the top of their balanced tree at
  (296.7, 97.5) um. A branch tapped from the registers' repeated wire would
  share that path and take back part of the derates (about 10% of the shared
  delay on each check); by the figures above the best tap, near 165 ps at FF,
  leaves only a few ps on each side, which is why it was not built in this
  session.
* Function setup after routing (-51.9 ps) is worse than the fifth layout's
  (+26.0 ps) from the same flow but the lead; the route stage's repair took it
  from -27.5 ps to -58.2 ps.

Outcome
-------

Commit 35f25c2 sets the lead back to 247 ps. The sixth layout's build was not
signed off and is not released. Open: shift hold on the DFI ports (above),
function setup after routing, slew, and the static IR of the new grid, whose
sign-off check (``--only power,ir``) was started on the sixth layout; its
figures are not in this record.
