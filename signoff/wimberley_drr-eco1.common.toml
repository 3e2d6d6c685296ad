# Sign-off settings of every ECO'd grade of release 1.3: those of
# wimberley_drr.common.toml, with the power workload named as the patched
# bench's run, which reads the patched copy's cases.

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches the chains by location"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link.u_fifo.write_gray*", "u_link.u_fifo.read_gray*"]
reason = "Gray pointers of the flit FIFO, two stages on the reading side"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.g_queue*.u_credit.count_gray*", "u_link.g_queue*.u_token.count_gray*"]
reason = "Gray counters of credits and tokens, differenced in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.link_up_d2d", "u_link.link_up_core_reg", "u_tracker.init_done"]
reason = "link and initialization state, levels that hold for many cycles"

[[crossing]]
scheme = "static"
from = ["die_id"]
reason = "strap, held stable while core_rst_n is high"

[[crossing]]
scheme = "static"
from = ["scan_in*"]
reason = "chain inputs, which carry data only in shift, where scan_en is high"

# Shift mode has no entry of its own: it only shifts the chains on scan_clk,
# and the crossing search leaves such a mode out.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "d2d_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both domains"

# power, with the activity of the bench's sustained workload
[power]
mode = "func"
workload = "test=workload,seed=1,cases=cases"

# coverage: branches that no input reaches
[[coverage.exclude]]
module = "cmd_ingress"
text = ["default: begin"]
reason = "parse_state holds one of its six named codes from reset on; the default arm only leaves the two unused codes"

[[coverage.exclude]]
module = "fp32_add"
text = ["default: increment = 1'b0;"]
reason = "every instance gets round_mode 0, 1 or 2 (constants, or a choice of nearest and up), never 3"

[[coverage.exclude]]
module = "fp32_add"
text = ["if ((round_mode == ROUND_NEAREST) | away_from_zero) begin"]
reason = "an overflow rounded toward zero needs a negative sum rounded up or a positive one rounded down, and the sums rounded up (half-extents, c + H) and down (c - H) only add non-negative terms to their own sign"

[[coverage.exclude]]
module = "fp32_multiply"
text = ["if (~round_up | away_from_zero) begin"]
reason = "products rounded up are of absolute values, so a rounded-up product that overflows is positive and goes to infinity"
