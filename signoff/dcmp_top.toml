include = "signoff/dcmp_top.limits.toml"
design = "designs/dcmp_top.json"

# The slice flow's folder, which holds its views and GDS
[vars]
slice = "build/slice"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "dcmp_slice"
lef = "$slice/views/dcmp_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/views/dcmp_slice.slow.lib", typical = "$slice/views/dcmp_slice.typical.lib", fast = "$slice/views/dcmp_slice.fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/dcmp_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_top.shift.sdc"]

# scan ports take a quarter of their chain clock's period outside
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]

# the test access port is timed on tck
[[timing.port]]
name = "tms"
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = "tdi"
modes = ["func"]
input_pct = [0, 25]

[[timing.port]]
name = "tdo"
modes = ["func"]
output_pct = [0, 25]

# in shift every port is timed against the tester's 10 ns clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# Fixed fields of the AXI masters: INCR bursts of 32-byte reads and 64-byte
# writes.
[[allow]]
what = "constant_output"
names = ["axi_rd_arburst", "axi_rd_arsize", "axi_wr_awburst", "axi_wr_awsize"]
reason = "every read burst is INCR of full 256-bit beats and every write burst INCR of full 512-bit beats"

[[allow]]
what = "constant_output"
names = ["axi_rd_arlen[2]", "axi_rd_arlen[3]", "axi_rd_arlen[4]", "axi_rd_arlen[5]", "axi_rd_arlen[6]", "axi_rd_arlen[7]",
         "axi_wr_awlen[1]", "axi_wr_awlen[2]", "axi_wr_awlen[3]", "axi_wr_awlen[4]", "axi_wr_awlen[5]", "axi_wr_awlen[6]", "axi_wr_awlen[7]",
         "axi_rd_araddr[0]", "axi_rd_araddr[1]", "axi_rd_araddr[2]", "axi_rd_araddr[3]", "axi_rd_araddr[4]",
         "axi_wr_awaddr[0]", "axi_wr_awaddr[1]", "axi_wr_awaddr[2]", "axi_wr_awaddr[3]", "axi_wr_awaddr[4]", "axi_wr_awaddr[5]", "axi_wr_awaddr[6]"]
reason = "a read burst has at most 4 beats and a write burst at most 2, and every read starts on a 32-byte and every write on a 128-byte boundary, so these bits are tied to 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, and the two low address bits select no byte"

# crossings between clk, pclk and tck
[[crossing]]
scheme = "synchroniser"
from = ["busy", "mbist_active_flag", "mbist_done_flag", "mbist_refused_flag", "u_tap.mbist_request",
        "u_apb_hold.frozen_level", "u_core_hold.frozen_level",
        "u_desc_queue.read_gray", "u_desc_queue.write_gray", "u_done_queue.read_gray", "u_done_queue.write_gray"]
reason = "levels from flops and Gray-coded queue pointers, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_desc_queue.gen_entry[*].stored"]
to = ["u_dispatch.pending_desc"]
gated_by = ["u_desc_queue.u_write_pointer_sync.stage"]
reason = "a descriptor word is read only once the synchronized write pointer shows it written, and an entry changes only when it is written, through either reset too, so it stays until it is popped"

[[crossing]]
scheme = "qualified"
from = ["u_done_queue.gen_entry[*].stored"]
to = ["u_apb.pop_bytes", "u_apb.apb_prdata"]
gated_by = ["u_done_queue.u_write_pointer_sync.stage"]
reason = "a completion entry is read only once the synchronized write pointer shows it written, and an entry changes only when it is written, through either reset too, so it stays until it is popped"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.dr_shift"]
gated_by = ["u_mbist_status_at_tck.stage"]
reason = "the TAP captures the fail bits masked by the synchronized done flag, and the controller holds them while done is set"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "each reset is asserted asynchronously and released through the reset synchronizers of both clk and pclk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "u_tap.mbist_request", "u_tap.tdo"]
reason = "trst_n clears the TAP controller, instruction, request and tdo registers directly, so that the TAP resets with tck stopped. The tester holds tms high as trst_n is released, which keeps the controller in Test-Logic-Reset, where none of these registers changes."

[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
# Each rail is fed at the M9 straps under its own bumps, eight points to a
# bump, as the power grid stage writes them (build/top/bumps.toml).
sources.VDD = [
    ["M9", 26.835, 21.095], ["M9", 26.835, 25.095], ["M9", 26.835, 29.095], ["M9", 26.835, 33.095], ["M9", 18.835, 21.095], ["M9", 18.835, 25.095], ["M9", 18.835, 29.095], ["M9", 18.835, 33.095],
    ["M9", 26.835, 121.095], ["M9", 26.835, 125.095], ["M9", 26.835, 129.095], ["M9", 26.835, 133.095], ["M9", 18.835, 121.095], ["M9", 18.835, 125.095], ["M9", 18.835, 129.095], ["M9", 18.835, 133.095],
    ["M9", 26.835, 221.095], ["M9", 26.835, 225.095], ["M9", 26.835, 229.095], ["M9", 26.835, 233.095], ["M9", 18.835, 221.095], ["M9", 18.835, 225.095], ["M9", 18.835, 229.095], ["M9", 18.835, 233.095],
    ["M9", 26.835, 321.095], ["M9", 26.835, 325.095], ["M9", 26.835, 329.095], ["M9", 26.835, 333.095], ["M9", 18.835, 321.095], ["M9", 18.835, 325.095], ["M9", 18.835, 329.095], ["M9", 18.835, 333.095],
    ["M9", 76.835, 71.095], ["M9", 76.835, 75.095], ["M9", 76.835, 79.095], ["M9", 76.835, 83.095], ["M9", 68.835, 71.095], ["M9", 68.835, 75.095], ["M9", 68.835, 79.095], ["M9", 68.835, 83.095],
    ["M9", 76.835, 171.095], ["M9", 76.835, 175.095], ["M9", 76.835, 179.095], ["M9", 76.835, 183.095], ["M9", 68.835, 171.095], ["M9", 68.835, 175.095], ["M9", 68.835, 179.095], ["M9", 68.835, 183.095],
    ["M9", 76.835, 271.095], ["M9", 76.835, 275.095], ["M9", 76.835, 279.095], ["M9", 76.835, 283.095], ["M9", 68.835, 271.095], ["M9", 68.835, 275.095], ["M9", 68.835, 279.095], ["M9", 68.835, 283.095],
    ["M9", 76.835, 371.095], ["M9", 76.835, 375.095], ["M9", 76.835, 379.095], ["M9", 76.835, 383.095], ["M9", 68.835, 371.095], ["M9", 68.835, 375.095], ["M9", 68.835, 379.095], ["M9", 68.835, 383.095],
    ["M9", 126.835, 21.095], ["M9", 126.835, 25.095], ["M9", 126.835, 29.095], ["M9", 126.835, 33.095], ["M9", 118.835, 21.095], ["M9", 118.835, 25.095], ["M9", 118.835, 29.095], ["M9", 118.835, 33.095],
    ["M9", 126.835, 121.095], ["M9", 126.835, 125.095], ["M9", 126.835, 129.095], ["M9", 126.835, 133.095], ["M9", 118.835, 121.095], ["M9", 118.835, 125.095], ["M9", 118.835, 129.095], ["M9", 118.835, 133.095],
    ["M9", 126.835, 221.095], ["M9", 126.835, 225.095], ["M9", 126.835, 229.095], ["M9", 126.835, 233.095], ["M9", 118.835, 221.095], ["M9", 118.835, 225.095], ["M9", 118.835, 229.095], ["M9", 118.835, 233.095],
    ["M9", 126.835, 321.095], ["M9", 126.835, 325.095], ["M9", 126.835, 329.095], ["M9", 126.835, 333.095], ["M9", 118.835, 321.095], ["M9", 118.835, 325.095], ["M9", 118.835, 329.095], ["M9", 118.835, 333.095],
    ["M9", 176.835, 71.095], ["M9", 176.835, 75.095], ["M9", 176.835, 79.095], ["M9", 176.835, 83.095], ["M9", 168.835, 71.095], ["M9", 168.835, 75.095], ["M9", 168.835, 79.095], ["M9", 168.835, 83.095],
    ["M9", 176.835, 171.095], ["M9", 176.835, 175.095], ["M9", 176.835, 179.095], ["M9", 176.835, 183.095], ["M9", 168.835, 171.095], ["M9", 168.835, 175.095], ["M9", 168.835, 179.095], ["M9", 168.835, 183.095],
    ["M9", 176.835, 271.095], ["M9", 176.835, 275.095], ["M9", 176.835, 279.095], ["M9", 176.835, 283.095], ["M9", 168.835, 271.095], ["M9", 168.835, 275.095], ["M9", 168.835, 279.095], ["M9", 168.835, 283.095],
    ["M9", 176.835, 371.095], ["M9", 176.835, 375.095], ["M9", 176.835, 379.095], ["M9", 176.835, 383.095], ["M9", 168.835, 371.095], ["M9", 168.835, 375.095], ["M9", 168.835, 379.095], ["M9", 168.835, 383.095],
    ["M9", 226.835, 21.095], ["M9", 226.835, 25.095], ["M9", 226.835, 29.095], ["M9", 226.835, 33.095], ["M9", 218.835, 21.095], ["M9", 218.835, 25.095], ["M9", 218.835, 29.095], ["M9", 218.835, 33.095],
    ["M9", 226.835, 121.095], ["M9", 226.835, 125.095], ["M9", 226.835, 129.095], ["M9", 226.835, 133.095], ["M9", 218.835, 121.095], ["M9", 218.835, 125.095], ["M9", 218.835, 129.095], ["M9", 218.835, 133.095],
    ["M9", 226.835, 221.095], ["M9", 226.835, 225.095], ["M9", 226.835, 229.095], ["M9", 226.835, 233.095], ["M9", 218.835, 221.095], ["M9", 218.835, 225.095], ["M9", 218.835, 229.095], ["M9", 218.835, 233.095],
    ["M9", 226.835, 321.095], ["M9", 226.835, 325.095], ["M9", 226.835, 329.095], ["M9", 226.835, 333.095], ["M9", 218.835, 321.095], ["M9", 218.835, 325.095], ["M9", 218.835, 329.095], ["M9", 218.835, 333.095],
    ["M9", 276.835, 71.095], ["M9", 276.835, 75.095], ["M9", 276.835, 79.095], ["M9", 276.835, 83.095], ["M9", 268.835, 71.095], ["M9", 268.835, 75.095], ["M9", 268.835, 79.095], ["M9", 268.835, 83.095],
    ["M9", 276.835, 171.095], ["M9", 276.835, 175.095], ["M9", 276.835, 179.095], ["M9", 276.835, 183.095], ["M9", 268.835, 171.095], ["M9", 268.835, 175.095], ["M9", 268.835, 179.095], ["M9", 268.835, 183.095],
    ["M9", 276.835, 271.095], ["M9", 276.835, 275.095], ["M9", 276.835, 279.095], ["M9", 276.835, 283.095], ["M9", 268.835, 271.095], ["M9", 268.835, 275.095], ["M9", 268.835, 279.095], ["M9", 268.835, 283.095],
    ["M9", 276.835, 371.095], ["M9", 276.835, 375.095], ["M9", 276.835, 379.095], ["M9", 276.835, 383.095], ["M9", 268.835, 371.095], ["M9", 268.835, 375.095], ["M9", 268.835, 379.095], ["M9", 268.835, 383.095],
    ["M9", 326.835, 21.095], ["M9", 326.835, 25.095], ["M9", 326.835, 29.095], ["M9", 326.835, 33.095], ["M9", 318.835, 21.095], ["M9", 318.835, 25.095], ["M9", 318.835, 29.095], ["M9", 318.835, 33.095],
    ["M9", 326.835, 121.095], ["M9", 326.835, 125.095], ["M9", 326.835, 129.095], ["M9", 326.835, 133.095], ["M9", 318.835, 121.095], ["M9", 318.835, 125.095], ["M9", 318.835, 129.095], ["M9", 318.835, 133.095],
    ["M9", 326.835, 221.095], ["M9", 326.835, 225.095], ["M9", 326.835, 229.095], ["M9", 326.835, 233.095], ["M9", 318.835, 221.095], ["M9", 318.835, 225.095], ["M9", 318.835, 229.095], ["M9", 318.835, 233.095],
    ["M9", 326.835, 321.095], ["M9", 326.835, 325.095], ["M9", 326.835, 329.095], ["M9", 326.835, 333.095], ["M9", 318.835, 321.095], ["M9", 318.835, 325.095], ["M9", 318.835, 329.095], ["M9", 318.835, 333.095],
    ["M9", 376.835, 71.095], ["M9", 376.835, 75.095], ["M9", 376.835, 79.095], ["M9", 376.835, 83.095], ["M9", 368.835, 71.095], ["M9", 368.835, 75.095], ["M9", 368.835, 79.095], ["M9", 368.835, 83.095],
    ["M9", 376.835, 171.095], ["M9", 376.835, 175.095], ["M9", 376.835, 179.095], ["M9", 376.835, 183.095], ["M9", 368.835, 171.095], ["M9", 368.835, 175.095], ["M9", 368.835, 179.095], ["M9", 368.835, 183.095],
    ["M9", 376.835, 271.095], ["M9", 376.835, 275.095], ["M9", 376.835, 279.095], ["M9", 376.835, 283.095], ["M9", 368.835, 271.095], ["M9", 368.835, 275.095], ["M9", 368.835, 279.095], ["M9", 368.835, 283.095],
    ["M9", 376.835, 371.095], ["M9", 376.835, 375.095], ["M9", 376.835, 379.095], ["M9", 376.835, 383.095], ["M9", 368.835, 371.095], ["M9", 368.835, 375.095], ["M9", 368.835, 379.095], ["M9", 368.835, 383.095],
    ["M9", 426.835, 21.095], ["M9", 426.835, 25.095], ["M9", 426.835, 29.095], ["M9", 426.835, 33.095], ["M9", 418.835, 21.095], ["M9", 418.835, 25.095], ["M9", 418.835, 29.095], ["M9", 418.835, 33.095],
    ["M9", 426.835, 121.095], ["M9", 426.835, 125.095], ["M9", 426.835, 129.095], ["M9", 426.835, 133.095], ["M9", 418.835, 121.095], ["M9", 418.835, 125.095], ["M9", 418.835, 129.095], ["M9", 418.835, 133.095],
    ["M9", 426.835, 221.095], ["M9", 426.835, 225.095], ["M9", 426.835, 229.095], ["M9", 426.835, 233.095], ["M9", 418.835, 221.095], ["M9", 418.835, 225.095], ["M9", 418.835, 229.095], ["M9", 418.835, 233.095],
    ["M9", 426.835, 321.095], ["M9", 426.835, 325.095], ["M9", 426.835, 329.095], ["M9", 426.835, 333.095], ["M9", 418.835, 321.095], ["M9", 418.835, 325.095], ["M9", 418.835, 329.095], ["M9", 418.835, 333.095],
    ["M9", 476.835, 71.095], ["M9", 476.835, 75.095], ["M9", 476.835, 79.095], ["M9", 476.835, 83.095], ["M9", 468.835, 71.095], ["M9", 468.835, 75.095], ["M9", 468.835, 79.095], ["M9", 468.835, 83.095],
    ["M9", 476.835, 171.095], ["M9", 476.835, 175.095], ["M9", 476.835, 179.095], ["M9", 476.835, 183.095], ["M9", 468.835, 171.095], ["M9", 468.835, 175.095], ["M9", 468.835, 179.095], ["M9", 468.835, 183.095],
    ["M9", 476.835, 271.095], ["M9", 476.835, 275.095], ["M9", 476.835, 279.095], ["M9", 476.835, 283.095], ["M9", 468.835, 271.095], ["M9", 468.835, 275.095], ["M9", 468.835, 279.095], ["M9", 468.835, 283.095],
    ["M9", 476.835, 371.095], ["M9", 476.835, 375.095], ["M9", 476.835, 379.095], ["M9", 476.835, 383.095], ["M9", 468.835, 371.095], ["M9", 468.835, 375.095], ["M9", 468.835, 379.095], ["M9", 468.835, 383.095],
    ["M9", 526.835, 21.095], ["M9", 526.835, 25.095], ["M9", 526.835, 29.095], ["M9", 526.835, 33.095], ["M9", 518.835, 21.095], ["M9", 518.835, 25.095], ["M9", 518.835, 29.095], ["M9", 518.835, 33.095],
    ["M9", 526.835, 121.095], ["M9", 526.835, 125.095], ["M9", 526.835, 129.095], ["M9", 526.835, 133.095], ["M9", 518.835, 121.095], ["M9", 518.835, 125.095], ["M9", 518.835, 129.095], ["M9", 518.835, 133.095],
    ["M9", 526.835, 221.095], ["M9", 526.835, 225.095], ["M9", 526.835, 229.095], ["M9", 526.835, 233.095], ["M9", 518.835, 221.095], ["M9", 518.835, 225.095], ["M9", 518.835, 229.095], ["M9", 518.835, 233.095],
    ["M9", 526.835, 321.095], ["M9", 526.835, 325.095], ["M9", 526.835, 329.095], ["M9", 526.835, 333.095], ["M9", 518.835, 321.095], ["M9", 518.835, 325.095], ["M9", 518.835, 329.095], ["M9", 518.835, 333.095],
    ["M9", 576.835, 71.095], ["M9", 576.835, 75.095], ["M9", 576.835, 79.095], ["M9", 576.835, 83.095], ["M9", 568.835, 71.095], ["M9", 568.835, 75.095], ["M9", 568.835, 79.095], ["M9", 568.835, 83.095],
    ["M9", 576.835, 171.095], ["M9", 576.835, 175.095], ["M9", 576.835, 179.095], ["M9", 576.835, 183.095], ["M9", 568.835, 171.095], ["M9", 568.835, 175.095], ["M9", 568.835, 179.095], ["M9", 568.835, 183.095],
    ["M9", 576.835, 271.095], ["M9", 576.835, 275.095], ["M9", 576.835, 279.095], ["M9", 576.835, 283.095], ["M9", 568.835, 271.095], ["M9", 568.835, 275.095], ["M9", 568.835, 279.095], ["M9", 568.835, 283.095],
    ["M9", 576.835, 371.095], ["M9", 576.835, 375.095], ["M9", 576.835, 379.095], ["M9", 576.835, 383.095], ["M9", 568.835, 371.095], ["M9", 568.835, 375.095], ["M9", 568.835, 379.095], ["M9", 568.835, 383.095],
]
sources.VSS = [
    ["M9", 30.835, 71.095], ["M9", 30.835, 75.095], ["M9", 30.835, 79.095], ["M9", 30.835, 83.095], ["M9", 22.835, 71.095], ["M9", 22.835, 75.095], ["M9", 22.835, 79.095], ["M9", 22.835, 83.095],
    ["M9", 30.835, 171.095], ["M9", 30.835, 175.095], ["M9", 30.835, 179.095], ["M9", 30.835, 183.095], ["M9", 22.835, 171.095], ["M9", 22.835, 175.095], ["M9", 22.835, 179.095], ["M9", 22.835, 183.095],
    ["M9", 30.835, 271.095], ["M9", 30.835, 275.095], ["M9", 30.835, 279.095], ["M9", 30.835, 283.095], ["M9", 22.835, 271.095], ["M9", 22.835, 275.095], ["M9", 22.835, 279.095], ["M9", 22.835, 283.095],
    ["M9", 30.835, 371.095], ["M9", 30.835, 375.095], ["M9", 30.835, 379.095], ["M9", 30.835, 383.095], ["M9", 22.835, 371.095], ["M9", 22.835, 375.095], ["M9", 22.835, 379.095], ["M9", 22.835, 383.095],
    ["M9", 80.835, 21.095], ["M9", 80.835, 25.095], ["M9", 80.835, 29.095], ["M9", 80.835, 33.095], ["M9", 72.835, 21.095], ["M9", 72.835, 25.095], ["M9", 72.835, 29.095], ["M9", 72.835, 33.095],
    ["M9", 80.835, 121.095], ["M9", 80.835, 125.095], ["M9", 80.835, 129.095], ["M9", 80.835, 133.095], ["M9", 72.835, 121.095], ["M9", 72.835, 125.095], ["M9", 72.835, 129.095], ["M9", 72.835, 133.095],
    ["M9", 80.835, 221.095], ["M9", 80.835, 225.095], ["M9", 80.835, 229.095], ["M9", 80.835, 233.095], ["M9", 72.835, 221.095], ["M9", 72.835, 225.095], ["M9", 72.835, 229.095], ["M9", 72.835, 233.095],
    ["M9", 80.835, 321.095], ["M9", 80.835, 325.095], ["M9", 80.835, 329.095], ["M9", 80.835, 333.095], ["M9", 72.835, 321.095], ["M9", 72.835, 325.095], ["M9", 72.835, 329.095], ["M9", 72.835, 333.095],
    ["M9", 130.835, 71.095], ["M9", 130.835, 75.095], ["M9", 130.835, 79.095], ["M9", 130.835, 83.095], ["M9", 122.835, 71.095], ["M9", 122.835, 75.095], ["M9", 122.835, 79.095], ["M9", 122.835, 83.095],
    ["M9", 130.835, 171.095], ["M9", 130.835, 175.095], ["M9", 130.835, 179.095], ["M9", 130.835, 183.095], ["M9", 122.835, 171.095], ["M9", 122.835, 175.095], ["M9", 122.835, 179.095], ["M9", 122.835, 183.095],
    ["M9", 130.835, 271.095], ["M9", 130.835, 275.095], ["M9", 130.835, 279.095], ["M9", 130.835, 283.095], ["M9", 122.835, 271.095], ["M9", 122.835, 275.095], ["M9", 122.835, 279.095], ["M9", 122.835, 283.095],
    ["M9", 130.835, 371.095], ["M9", 130.835, 375.095], ["M9", 130.835, 379.095], ["M9", 130.835, 383.095], ["M9", 122.835, 371.095], ["M9", 122.835, 375.095], ["M9", 122.835, 379.095], ["M9", 122.835, 383.095],
    ["M9", 180.835, 21.095], ["M9", 180.835, 25.095], ["M9", 180.835, 29.095], ["M9", 180.835, 33.095], ["M9", 172.835, 21.095], ["M9", 172.835, 25.095], ["M9", 172.835, 29.095], ["M9", 172.835, 33.095],
    ["M9", 180.835, 121.095], ["M9", 180.835, 125.095], ["M9", 180.835, 129.095], ["M9", 180.835, 133.095], ["M9", 172.835, 121.095], ["M9", 172.835, 125.095], ["M9", 172.835, 129.095], ["M9", 172.835, 133.095],
    ["M9", 180.835, 221.095], ["M9", 180.835, 225.095], ["M9", 180.835, 229.095], ["M9", 180.835, 233.095], ["M9", 172.835, 221.095], ["M9", 172.835, 225.095], ["M9", 172.835, 229.095], ["M9", 172.835, 233.095],
    ["M9", 180.835, 321.095], ["M9", 180.835, 325.095], ["M9", 180.835, 329.095], ["M9", 180.835, 333.095], ["M9", 172.835, 321.095], ["M9", 172.835, 325.095], ["M9", 172.835, 329.095], ["M9", 172.835, 333.095],
    ["M9", 230.835, 71.095], ["M9", 230.835, 75.095], ["M9", 230.835, 79.095], ["M9", 230.835, 83.095], ["M9", 222.835, 71.095], ["M9", 222.835, 75.095], ["M9", 222.835, 79.095], ["M9", 222.835, 83.095],
    ["M9", 230.835, 171.095], ["M9", 230.835, 175.095], ["M9", 230.835, 179.095], ["M9", 230.835, 183.095], ["M9", 222.835, 171.095], ["M9", 222.835, 175.095], ["M9", 222.835, 179.095], ["M9", 222.835, 183.095],
    ["M9", 230.835, 271.095], ["M9", 230.835, 275.095], ["M9", 230.835, 279.095], ["M9", 230.835, 283.095], ["M9", 222.835, 271.095], ["M9", 222.835, 275.095], ["M9", 222.835, 279.095], ["M9", 222.835, 283.095],
    ["M9", 230.835, 371.095], ["M9", 230.835, 375.095], ["M9", 230.835, 379.095], ["M9", 230.835, 383.095], ["M9", 222.835, 371.095], ["M9", 222.835, 375.095], ["M9", 222.835, 379.095], ["M9", 222.835, 383.095],
    ["M9", 280.835, 21.095], ["M9", 280.835, 25.095], ["M9", 280.835, 29.095], ["M9", 280.835, 33.095], ["M9", 272.835, 21.095], ["M9", 272.835, 25.095], ["M9", 272.835, 29.095], ["M9", 272.835, 33.095],
    ["M9", 280.835, 121.095], ["M9", 280.835, 125.095], ["M9", 280.835, 129.095], ["M9", 280.835, 133.095], ["M9", 272.835, 121.095], ["M9", 272.835, 125.095], ["M9", 272.835, 129.095], ["M9", 272.835, 133.095],
    ["M9", 280.835, 221.095], ["M9", 280.835, 225.095], ["M9", 280.835, 229.095], ["M9", 280.835, 233.095], ["M9", 272.835, 221.095], ["M9", 272.835, 225.095], ["M9", 272.835, 229.095], ["M9", 272.835, 233.095],
    ["M9", 280.835, 321.095], ["M9", 280.835, 325.095], ["M9", 280.835, 329.095], ["M9", 280.835, 333.095], ["M9", 272.835, 321.095], ["M9", 272.835, 325.095], ["M9", 272.835, 329.095], ["M9", 272.835, 333.095],
    ["M9", 330.835, 71.095], ["M9", 330.835, 75.095], ["M9", 330.835, 79.095], ["M9", 330.835, 83.095], ["M9", 322.835, 71.095], ["M9", 322.835, 75.095], ["M9", 322.835, 79.095], ["M9", 322.835, 83.095],
    ["M9", 330.835, 171.095], ["M9", 330.835, 175.095], ["M9", 330.835, 179.095], ["M9", 330.835, 183.095], ["M9", 322.835, 171.095], ["M9", 322.835, 175.095], ["M9", 322.835, 179.095], ["M9", 322.835, 183.095],
    ["M9", 330.835, 271.095], ["M9", 330.835, 275.095], ["M9", 330.835, 279.095], ["M9", 330.835, 283.095], ["M9", 322.835, 271.095], ["M9", 322.835, 275.095], ["M9", 322.835, 279.095], ["M9", 322.835, 283.095],
    ["M9", 330.835, 371.095], ["M9", 330.835, 375.095], ["M9", 330.835, 379.095], ["M9", 330.835, 383.095], ["M9", 322.835, 371.095], ["M9", 322.835, 375.095], ["M9", 322.835, 379.095], ["M9", 322.835, 383.095],
    ["M9", 380.835, 21.095], ["M9", 380.835, 25.095], ["M9", 380.835, 29.095], ["M9", 380.835, 33.095], ["M9", 372.835, 21.095], ["M9", 372.835, 25.095], ["M9", 372.835, 29.095], ["M9", 372.835, 33.095],
    ["M9", 380.835, 121.095], ["M9", 380.835, 125.095], ["M9", 380.835, 129.095], ["M9", 380.835, 133.095], ["M9", 372.835, 121.095], ["M9", 372.835, 125.095], ["M9", 372.835, 129.095], ["M9", 372.835, 133.095],
    ["M9", 380.835, 221.095], ["M9", 380.835, 225.095], ["M9", 380.835, 229.095], ["M9", 380.835, 233.095], ["M9", 372.835, 221.095], ["M9", 372.835, 225.095], ["M9", 372.835, 229.095], ["M9", 372.835, 233.095],
    ["M9", 380.835, 321.095], ["M9", 380.835, 325.095], ["M9", 380.835, 329.095], ["M9", 380.835, 333.095], ["M9", 372.835, 321.095], ["M9", 372.835, 325.095], ["M9", 372.835, 329.095], ["M9", 372.835, 333.095],
    ["M9", 430.835, 71.095], ["M9", 430.835, 75.095], ["M9", 430.835, 79.095], ["M9", 430.835, 83.095], ["M9", 422.835, 71.095], ["M9", 422.835, 75.095], ["M9", 422.835, 79.095], ["M9", 422.835, 83.095],
    ["M9", 430.835, 171.095], ["M9", 430.835, 175.095], ["M9", 430.835, 179.095], ["M9", 430.835, 183.095], ["M9", 422.835, 171.095], ["M9", 422.835, 175.095], ["M9", 422.835, 179.095], ["M9", 422.835, 183.095],
    ["M9", 430.835, 271.095], ["M9", 430.835, 275.095], ["M9", 430.835, 279.095], ["M9", 430.835, 283.095], ["M9", 422.835, 271.095], ["M9", 422.835, 275.095], ["M9", 422.835, 279.095], ["M9", 422.835, 283.095],
    ["M9", 430.835, 371.095], ["M9", 430.835, 375.095], ["M9", 430.835, 379.095], ["M9", 430.835, 383.095], ["M9", 422.835, 371.095], ["M9", 422.835, 375.095], ["M9", 422.835, 379.095], ["M9", 422.835, 383.095],
    ["M9", 480.835, 21.095], ["M9", 480.835, 25.095], ["M9", 480.835, 29.095], ["M9", 480.835, 33.095], ["M9", 472.835, 21.095], ["M9", 472.835, 25.095], ["M9", 472.835, 29.095], ["M9", 472.835, 33.095],
    ["M9", 480.835, 121.095], ["M9", 480.835, 125.095], ["M9", 480.835, 129.095], ["M9", 480.835, 133.095], ["M9", 472.835, 121.095], ["M9", 472.835, 125.095], ["M9", 472.835, 129.095], ["M9", 472.835, 133.095],
    ["M9", 480.835, 221.095], ["M9", 480.835, 225.095], ["M9", 480.835, 229.095], ["M9", 480.835, 233.095], ["M9", 472.835, 221.095], ["M9", 472.835, 225.095], ["M9", 472.835, 229.095], ["M9", 472.835, 233.095],
    ["M9", 480.835, 321.095], ["M9", 480.835, 325.095], ["M9", 480.835, 329.095], ["M9", 480.835, 333.095], ["M9", 472.835, 321.095], ["M9", 472.835, 325.095], ["M9", 472.835, 329.095], ["M9", 472.835, 333.095],
    ["M9", 530.835, 71.095], ["M9", 530.835, 75.095], ["M9", 530.835, 79.095], ["M9", 530.835, 83.095], ["M9", 522.835, 71.095], ["M9", 522.835, 75.095], ["M9", 522.835, 79.095], ["M9", 522.835, 83.095],
    ["M9", 530.835, 171.095], ["M9", 530.835, 175.095], ["M9", 530.835, 179.095], ["M9", 530.835, 183.095], ["M9", 522.835, 171.095], ["M9", 522.835, 175.095], ["M9", 522.835, 179.095], ["M9", 522.835, 183.095],
    ["M9", 530.835, 271.095], ["M9", 530.835, 275.095], ["M9", 530.835, 279.095], ["M9", 530.835, 283.095], ["M9", 522.835, 271.095], ["M9", 522.835, 275.095], ["M9", 522.835, 279.095], ["M9", 522.835, 283.095],
    ["M9", 530.835, 371.095], ["M9", 530.835, 375.095], ["M9", 530.835, 379.095], ["M9", 530.835, 383.095], ["M9", 522.835, 371.095], ["M9", 522.835, 375.095], ["M9", 522.835, 379.095], ["M9", 522.835, 383.095],
    ["M9", 580.835, 21.095], ["M9", 580.835, 25.095], ["M9", 580.835, 29.095], ["M9", 580.835, 33.095], ["M9", 572.835, 21.095], ["M9", 572.835, 25.095], ["M9", 572.835, 29.095], ["M9", 572.835, 33.095],
    ["M9", 580.835, 121.095], ["M9", 580.835, 125.095], ["M9", 580.835, 129.095], ["M9", 580.835, 133.095], ["M9", 572.835, 121.095], ["M9", 572.835, 125.095], ["M9", 572.835, 129.095], ["M9", 572.835, 133.095],
    ["M9", 580.835, 221.095], ["M9", 580.835, 225.095], ["M9", 580.835, 229.095], ["M9", 580.835, 233.095], ["M9", 572.835, 221.095], ["M9", 572.835, 225.095], ["M9", 572.835, 229.095], ["M9", 572.835, 233.095],
    ["M9", 580.835, 321.095], ["M9", 580.835, 325.095], ["M9", 580.835, 329.095], ["M9", 580.835, 333.095], ["M9", 572.835, 321.095], ["M9", 572.835, 325.095], ["M9", 572.835, 329.095], ["M9", 572.835, 333.095],
]
