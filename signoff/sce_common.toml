# Cusimanse-SCE sign-off: the parts that both speed grades share
# Both configurations judge one build: one netlist, one layout and one set
# of GDS, LEF, Liberty, netlist and SPEF views.

[vars]
final = "build/sce/final"

[files]
synth = "build/sce/synth/sce.v"
def = "$final/sce.def"
gds = "$final/sce.gds"

# Memories
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan added after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_core_in*", "scan_core_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken into two-flop synchronizers; rst_ring_n also feeds the ring-reset indicator on clk_core"

# The shift constraints leave scan_en free, so shift is searched as well,
# with scan_en at 0, and the reset pins need an entry of their own there.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "asynchronous reset pins in scan shift, taken into the same two-flop synchronizers as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_seq.request", "u_ring.acknowledge", "u_frame_seq.error_flags"]
reason = "request and acknowledge of the four-phase configuration exchange, and the sticky error flags read over the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.staged_*", "u_ring.held", "u_ring.transfer_events"]
reason = "the held staged set stands still while the acknowledge is high, and the core copies it only in the cycle that the synchronized acknowledge enables"

# Power
[power]
mode = "func"
workload = "test=workload"

# Hand-off views that serve both grades
[[rebuilt]]
committed = "views/sce.lef"
built = "build/sce/views/sce.lef"

[[rebuilt]]
committed = "views/sce_??.lib"
built = "build/sce/views/sce_??.lib"
