include = "signoff/defrag_1200_eco3.limits.toml"
design = "build/eco3/design.json"
patience = 3

[files]
synth = "build/eco3/syn/defrag.synth.v"
def = "build/eco3/pnr/final/defrag.def"
gds = "build/eco3/pnr/final/defrag.gds"

# MODES

# The functional constraints take the grade's core period from CORE_PERIOD.
[[mode]]
name = "func"
sdc = ["flow/constraints/defrag_func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/defrag_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the slave takes every transfer alike: bursts, protection, locking and SEQ against NONSEQ change nothing"

[[allow]]
what = "unread_input"
names = ["hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable register has a field above bit 27"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.reset_first", "u_core_reset_sync.reset_second"]
modes = ["func"]
reason = "the core reset is asserted at any time and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_host_reset_sync.reset_first", "u_host_reset_sync.reset_second"]
modes = ["func"]
reason = "the register port reset is asserted at any time and released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.request", "u_core_port.acknowledge", "u_core_port.core_awake", "u_core_port.event_toggle"]
reason = "four-phase request and acknowledge, the awake level and the event toggles are single-bit levels, each into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_host.request_write", "u_host.request_address", "u_host.request_wdata"]
reason = "held while the request is high; the core copies them only after the synchronized request is seen high"

[[crossing]]
scheme = "qualified"
from = ["u_core_port.response_rdata"]
reason = "held while the acknowledge is high; the port takes it only after the synchronized acknowledge is seen high"

# OUTLINE
# Frozen with the RTL. The specification's limits hold the die's area and aspect; these hold the sizes
# that the floorplan draws, so that the core cannot change inside a die of the same size.

[[goal]]
figure = "die_width_um"
min = 299.695
max = 299.705

[[goal]]
figure = "die_height_um"
min = 59.935
max = 59.945

[[goal]]
figure = "core_width_um"
min = 297.535
max = 297.545

[[goal]]
figure = "core_height_um"
min = 57.235
max = 57.245

# DROP-IN FOR RELEASE 2.2
# Release 2.3 lays its patched copy out anew with release 2.2's settings and schedule entries. It takes
# release 2.2's place in the chip: ports, pin shapes, their order and the outline are kept.

[frozen]
start = "build/g1200lpr/pnr/final/defrag.def"
keep = ["ports", "pins", "pin_order", "outline"]
