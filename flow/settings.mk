# TOOLS
export THREADS ?= 8
# The detailed router and the ECO rounds take a count of their own: route_fix's router ran 88 minutes
# at 11 threads with a 37.5 GB peak, so nothing else large runs beside it. Their sessions also get
# THREADS set to it, since flow/corners.tcl sets the session's count from THREADS (release_1_0's
# router ran at 8 threads for that reason, 125 minutes).
export ROUTE_THREADS ?= $(THREADS)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TOP ?= tnr_top
export MACRO_MASTERS ?= fakeram_256x128 fakeram7_64x28

# SYNTHESIS
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export LANES ?= 4
export SYNTH_VT ?= LVT RVT SLVT            # the first flavour gives the flops and tie cells
export SYNTH_CORNER ?= SS
export SYNTH_PERIOD_PS ?= 1000             # abc delay target, core_clk
export SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export SYNTH_ADDER_MAP ?= kogge-stone      # yosys choices map for carry chains, empty for the default

# FLOORPLAN
export CORE_UTIL ?= 52                     # percent, standard cells at scan size plus macros
export CORE_ASPECT ?= 1.5                  # width over height, long side south
export DIE_MARGIN ?= 2.16                  # um each side, room for the pins
export MACRO_CHANNEL ?= 8.64               # um between the pin edges of a facing pair
export MACRO_CHANNEL_MIN ?= 7.0
export MACRO_PAIR_GAP ?= 0.864             # um between the backs of two pairs
export MACRO_HALO ?= 2.16                  # um of rows cut around every macro
export TAG_GAP ?= 10.8                     # um between the macro row and the tag macros
export TAP_CELL ?= TAPCELL_ASAP7_75t_R
export TAP_DISTANCE ?= 25
export PIN_LAYER_SOUTH ?= M5
export PIN_LAYER_WEST ?= M4
export CLOCK_PIN_GAP ?= 4.32               # um kept free on both sides of the clock pins

# Macro row, west to east: validity of streams 0 to 3, then tile data macro 2 x bank + way. Each entry
# is a regular expression on the instance path.
export MACRO_ROW ?= \
  u_ring_control\.g_pair\W+0\W+u_pair\.u_macro0\. \
  u_ring_control\.g_pair\W+0\W+u_pair\.u_macro1\. \
  u_ring_control\.g_pair\W+1\W+u_pair\.u_macro0\. \
  u_ring_control\.g_pair\W+1\W+u_pair\.u_macro1\. \
  u_tile_cache\.g_data\W+0\W+u_data\. \
  u_tile_cache\.g_data\W+1\W+u_data\. \
  u_tile_cache\.g_data\W+2\W+u_data\. \
  u_tile_cache\.g_data\W+3\W+u_data\. \
  u_tile_cache\.g_data\W+4\W+u_data\. \
  u_tile_cache\.g_data\W+5\W+u_data\. \
  u_tile_cache\.g_data\W+6\W+u_data\. \
  u_tile_cache\.g_data\W+7\W+u_data\.
export TAG_MACROS ?= u_tile_cache\.g_tag\W+0\W+u_tag\. u_tile_cache\.g_tag\W+1\W+u_tag\.

# POWER GRID
export PDN_RAIL_WIDTH ?= 0.018
export PDN_M5_WIDTH ?= 0.216                # um, nine times the minimum, for three columns of stack cuts
export PDN_M5_PITCH ?= 5.4
export PDN_MACRO_HALO ?= 1.8
export PDN_MESH_LAYERS ?= M8 M9
export PDN_MESH_WIDTH ?= 1.6
export PDN_MESH_SPACING ?= 3.4
export PDN_MESH_PITCH ?= 10.0
export PDN_M8_RES ?= 8.4e-3                # the extraction rules' values
export PDN_M9_RES ?= 8.9e-3

# SCAN
export SCAN_ENABLE_PORT ?= scan_en

# PLACEMENT
export SIGNAL_LAYERS ?= M2-M7              # M1 carries only cell pins and rails
# The global router gives this range to clock nets that drive no register (trunk, hub, arms and the
# upper tree levels), so the trunk runs north on M7 as planned. Leaf nets take the signal layers.
export CLOCK_LAYERS ?= M6-M7
export PLACE_DENSITY ?= 0.62
export ROUTABILITY_DRIVEN ?= 1
export TIMING_DRIVEN ?= 1
export DERATE ?= 0.05                      # OCV on cells and nets
export MACRO_DERATE ?= 0.10                # typical-only fakeram views
export PLACE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
export PORT_BUFFER ?= BUFx4_ASAP7_75t_R
export PLACE_REPAIR_TIMING ?= 0
export PLACE_GLOBAL_ROUTE ?= 1
export CONGESTION_FANOUT_LIMIT ?= 500
export HUB_HEIGHT ?= 0.35                  # of the core height, above the south edge
export HUB_BUFFER ?= BUFx6f_ASAP7_75t_SL   # ends the trunk from the core_clk mux
export UNGATED_BUFFER ?= BUFx4_ASAP7_75t_SL # drives the ungated branch beside the gates
export CLOCK_GATE_CELL ?= ICGx4_ASAP7_75t_SL # the regional gates, each driving its region's arms
# Spare cells for metal-only changes. Each region is a list of unit prefixes. A cluster holds one or
# more units of the mix below, in the flavour of the flops, with its own tie cells.
export SPARE_REGIONS ?= FC {u_prefetch u_tile_cache u_fetch_engine} BL {u_pixel_in u_ref_reader g_blend_group} \
  WB {u_write_back u_pixel_out} RC {u_ring_control u_reg_port} FAB {u_axi_bridge}
export SPARE_UNIT ?= INVx2 2 BUFx2 2 NAND2x1 1 NOR2x1 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 AND2x2 1 OR2x2 1 SDFHx1 2
export SPARE_SHARE ?= 1.0                  # percent of each region's cells, at least one unit a cluster
export SPARE_REACH ?= 25                   # um from logic to a cluster
export SPARE_COVER ?= 95                   # percent of a region's cells within reach of its own clusters
export SPARE_FILL ?= 99.8                  # percent of all logic within reach of any cluster
export SPARE_TIE_LOADS ?= 14               # input pins on one spare tie cell
export SPARE_STRAP_PAD ?= 0.27             # um kept clear of each M5 strap, as for the ECO rounds' new cells

# CLOCK TREE
export CTS_WIRE_LAYER ?= M5                # clock wires are estimated on M5, as the tree is routed
export CTS_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE ?= 20
export CTS_CLUSTER_DIAMETER ?= 40          # um
export CTS_BUFFER_DISTANCE ?= 60           # um
export CTS_ARM_DRIVER ?= BUFx8_ASAP7_75t_SL # starts each arm beside its gate, a light load on the gate
export CTS_ARM_BUFFER ?= BUFx12f_ASAP7_75t_SL # arm repeaters
export CTS_MACRO_BUFFER ?= BUFx12f_ASAP7_75t_SL # one at each SRAM clock pin, whose 25 fF would slow a leaf net
# The spare flops take the FC branch to 6,024 sinks, past five groups of 1,200; a sixth FC arm came
# out late at the east channel (run spares: insertion 372.8 ps and skew 58.4 ps at placement, against
# 358.5 and 44.1 ps with groups of 1,250).
export CTS_GROUP_SINKS ?= 1250             # sinks for each arm and leaf tree
export CTS_ARM_REPEAT ?= 90                # um between arm repeaters
export CTS_BALANCE_ROUNDS ?= 12
export CTS_BALANCE_STEP ?= 10              # ps between a group mean and the target, half a delay stage
export CTS_REG_DELAY_MAX ?= 16             # delay buffers at the reg_clk root, about 20 ps each
export CTS_LEAF_STEP ?= 25               # ps a leaf net's mean may lie before its clock's target
export CTS_LEAF_BUFFER ?= BUFx4_ASAP7_75t_SL # delay in front of an early leaf net's sinks, about 30 ps at SS
export SETUP_MARGIN ?= 0                   # ps
export HOLD_MARGIN ?= 15                   # ps, over both corners
export SLEW_MARGIN ?= 15                   # percent of the slew limit held back by repair_design (tree stage)
# At global route the estimate read up to 35% below the extraction at FF on dense nets of many
# loads (release_1_0: 259.5 ps estimated, 334.8 ps extracted on a 64-load select net), against 12%
# at SS in route_hub, so repair there holds back 30%: 320 ps x 0.70 x 1.35 = 302 ps.
export GRT_SLEW_MARGIN ?= 30               # percent, repair_design at global route
# Shift-mode hold is repaired twice: a first cut on the placement estimate, and the rest on the
# global-route estimate after the functional repair. From global route to extraction, hold moved by
# up to 21 ps, but by more than 10 ps on under 1% of endpoints (route_shift). A 20 ps margin at
# global route put 7,832 endpoints into repair, so the margins stay small and the ECO rounds on
# the extracted database take the few that drift further.
export SHIFT_HOLD_MARGIN ?= 10             # ps, shift stage
export GRT_HOLD_MARGIN ?= 15               # ps, functional hold at global route
export GRT_SHIFT_HOLD_MARGIN ?= 10         # ps, shift-mode hold at global route
export PORT_HOLD_MARGIN ?= 20              # ps, hold and removal of paths from input ports at global route
export PORT_DELAY_BUFFER ?= BUFx2_ASAP7_75t_R # delay in front of such an endpoint

# ROUTING
export GRT_ADJUSTMENTS ?= M2 0.5 M3-M7 0.25  # share of each layer's tracks held back at global route
export DROUTE_END_ITER ?= 64
# The rounds route their nets with every other net held (flow/eco_route.tcl), a 100 um tile at a time,
# each tile in a session of its own. On trial_base's routed database the functional round (15 hold
# buffers, 3 resized cells, 41 nets) routed in 11.3 minutes with a 5.7 GB peak (run eco_route).
# The margins come from the same database, whose extraction read setup and hold equal to sign-off's.
# Functional hold repaired to +10.1 ps read +9.7 ps once routed, so its margin is 12 ps. Setup
# repaired to +19.0 ps by resizing 3 cells keeps release 1.1's +15.5 ps at SS. Shift-mode hold at FF
# had 116 endpoints below 14 ps and 2,256 below 16 ps, so 14 ps keeps the round to about 100
# buffers. That round (216 nets) routed in 30.8 minutes with a 10.0 GB peak and left one scan input
# at +9.8 ps, which the second shift-mode round took with a delay buffer of its own (+14.0 ps after).
# In base_1_2 the functional rounds left setup at +14.4 ps and hold at +8.9 ps: the repair judged
# the nets of the cells that it had tried on estimates (flow/eco.tcl). The margins stay; the setup
# repair now runs with the wires set aside and is judged on the extracted parasitics, and the second
# functional round buffers the endpoints left under the hold margin directly. Hold at FF in func
# mode had 7 endpoints below 12 ps, 129 below 14 ps and 2,202 below 16 ps after those rounds.
export ECO_THREADS ?= 8                   # the ECO router's sessions
export ECO_REPAIR ?= 1                    # 1 repairs on the routed database; 0 passes it on unchanged
export ECO_TILE ?= 100                     # um, nets grouped for one router pass
export ECO_MARGIN ?= 5                     # um of router grid around a pass's guides
export ECO_REACH ?= 10                     # um, held nets nearer than this to a pass keep their shapes
export ECO_ROUTE_ITER ?= 3                 # router iterations a pass
# base_1_2's first shift round stopped when a released net kept one short through three passes of 3
# iterations each with every wire around it held: a repeated pass now runs the router's schedule
# further and releases the violation's neighbours, which takes one more pass.
export ECO_ROUTE_ROUNDS ?= 4               # router passes a net may take, held nets in violations released between
export ECO_NEIGHBOUR ?= 0.5                # um, nets this near a violation with the grid or a repeated one are routed again with it (0: none)
export ECO_PASS_LIMIT ?= 60                # router passes a round may take
export ECO_SETUP_MARGIN ?= 18              # ps, functional setup repair on the extracted routed database
export ECO_SETUP_PASSES ?= 3               # setup repairs a round, each judged on the extracted parasitics
export ECO_HOLD_MARGIN ?= 12               # ps, functional hold repair there
export ECO_SHIFT_HOLD_MARGIN ?= 14         # ps, shift-mode hold and port-path repair there
export ECO_DIRECT_SETUP ?= 30              # ps of SS setup slack above the setup margin for a direct delay buffer (func)
# Each flavour has its own implant, so each needs fill of its own flavour. Decap cells carry M1
# inside, which the routed M1 would short, so the fill is plain.
export FILL_CELLS ?= $(foreach flavour,R L SL,FILLERxp5_ASAP7_75t_$(flavour) FILLER_ASAP7_75t_$(flavour))
