include = "signoff/hebe_hre_compact.limits.toml"
design = "eco/design_compact.json"

# The mutant check's proof of one equivalent mutant of the low-power
# layout ran out of its time once on a loaded machine and left a survivor,
# so every tool of these runs gets twice its time.
patience = 2

# The compact layout: the low-power layout's function and synthesis on an
# outline of its own at 56% starting utilization. The synthesis of the gated
# RTL is the reference for equivalence.
[files]
synth = "build/compact/synth/hebe_hre.v"
def = "build/compact_spare/final/hebe_hre.def"
gds = "build/compact_spare/final/hebe_hre.gds"

# FROZEN FRAME
# Revision 3's ports, and each pin on revision 3's edge in revision 3's
# order. The outline and the pin positions are the compact layout's own.
[frozen]
start = "build/rev3/final/hebe_hre.def"
keep = ["ports", "pin_order"]

# POWER
# The sustained workload at the typical corner, as the low-power layout is
# measured (55.08 and 55.70 mW in its two recordings).
[[goal]]
figure = "power_mw"
max = 56.5

# DECKS
# The extra rules run on one core and take most of a whole run at this size.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The specification's budgets cover the functional streams and APB. The scan
# ports get a small budget in function, and in shift mode every port has a
# quarter of the shift period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 15

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# PORTS THAT CARRY NO INFORMATION
[[allow]]
what = "constant_output"
names = ["comp_tkeep"]
reason = "every record and command ends on a pad, so each compressed word keeps all four bytes"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word-addressed and the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["host_tkeep[0]"]
reason = "a host beat keeps its bytes from byte 0 upward, so byte 0 is always valid"


# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the reset synchronizers out, so the tester drives every reset pin from the port"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle", "*ack_toggle"]
reason = "toggle request and acknowledge of the APB handshakes"

[[crossing]]
scheme = "qualified"
from = ["*request_hold*"]
reason = "request data held from the toggle until the acknowledge returns, captured after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.stage2"]
to = ["u_control.u_cdc_registers.u_reset_view.u_core_up_sync.stage1"]
reason = "the released core reset is sampled into pclk by a two-flop synchronizer so that APB accesses see the core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_cdc_registers.write_response", "u_control.u_cdc_registers.refresh_response"]
to = ["u_control.u_cdc_registers.snapshot"]
reason = "core register words captured in clk with the acknowledge toggle and held until the next request, copied into the snapshot after the synchronized acknowledge"

# REBUILD DECODER BENCH
# Directed rebuild tests beside the released bench: final windows with tokens
# in every lane, near copies at every distance to 26, far copies back to back,
# full insert queues, errors with part of a word in hand, core resets, a
# readback paused right before its closing word, and rebuilds aborted by NEW
# or a shorter APPEND at every moment from 0 to 400 cycles, and NEW or
# APPEND taken in the cycle in which an append's host port opens, after the
# hash clear and after an earlier readback's drain, at 115 and 130 MHz. The
# abort runs come with revision 4's bench patch and the runs at the host
# port's opening with revision 5's, on the level's copy of the bench.
[[extra_bench]]
top = "hebe_hre_rebuild_tb"
files = ["tb/sldc_decoder_pkg.sv", "tb/hebe_bench_pkg.sv", "build/compact/src/tests/hebe_hre_rebuild_tb.sv"]
plusargs = ["+test=lanes", "+test=near", "+test=far", "+test=queues", "+test=errors", "+test=reset", "+test=pause", "+test=abort_new", "+test=abort_append", "+test=open_new", "+test=open_append", "+test=drain_new", "+test=drain_append", "+test=drain_new_130", "+test=drain_append_130"]

# OUTPUT BENCH
# Directed tests of the output side: back-to-back records of one and two
# bytes against a slow or random comp_tready, with every comp_tlast checked,
# and a word held at the port across NEW or APPEND.
[[extra_bench]]
top = "hebe_hre_output_tb"
files = ["tb/sldc_decoder_pkg.sv", "tb/hebe_bench_pkg.sv", "tests/hebe_hre_output_tb.sv"]
plusargs = ["+test=short_records", "+test=short_random", "+test=held_word"]

# KEEP CHECK BENCH
# Directed tests of the readback keep check: every bad keep pattern on the
# first, a middle, the last beat and the beat at N, with the host streaming,
# readback gaps, decoder errors in the same cycle, drains, resets, the ID,
# and bad beats held at a full staging FIFO or offered after rdbk_tlast.
# HEBE_REVISION gives the bench revision 5's ID.
[[extra_bench]]
top = "hebe_hre_keep_tb"
files = ["tb/sldc_decoder_pkg.sv", "tb/hebe_bench_pkg.sv", "tests/hebe_hre_keep_tb.sv"]
defines = ["HEBE_REVISION=5"]
plusargs = ["+test=first", "+test=middle", "+test=last", "+test=at_n", "+test=streaming", "+test=gaps", "+test=same_cycle", "+test=drain", "+test=reset", "+test=id", "+test=full"]

# APB DECODE ERROR BENCH
# Directed tests of the APB answers: every unlisted word address
# read and written with the registers read back, listed registers at byte
# offsets 1 to 3, listed and unlisted accesses back to back, unlisted
# accesses in and right after each reset, apb_pslverr only with apb_pready,
# and the ID, which revision 5's bench patch sets in the level's copy.
[[extra_bench]]
top = "hebe_hre_apb_tb"
files = ["tb/sldc_decoder_pkg.sv", "tb/hebe_bench_pkg.sv", "build/compact/src/tests/hebe_hre_apb_tb.sv"]
plusargs = ["+test=unlisted", "+test=offsets", "+test=alternate", "+test=resets", "+test=ready", "+test=id"]
