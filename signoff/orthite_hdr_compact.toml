# ------------------------------------------------------------------
# orthite_hdr_compact.toml  Sign-off configuration of the compact base
# ------------------------------------------------------------------

include = "signoff/orthite_hdr_compact.limits.toml"
design  = "build/orthite_hdr_fix/src/design.json"
patience = 3

# Stepping B's RTL and design file, from the patched copy that make
# fix-src writes, laid out on the compact outline.
[files]
synth = "build/orthite_hdr_compact/synth/synth.v"
def   = "build/orthite_hdr_compact/final/final.def"
gds   = "build/orthite_hdr_compact/final/final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/orthite_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/orthite_hdr_shift.sdc"]

# ------------------------------------------------------------------
# Ports and macro pins
# ------------------------------------------------------------------

# The specification names no outside driver or load, so a mid-size buffer
# and 10 fF stand for the neighbouring logic.
[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Shift mode keeps the functional shares of the 40 ns shift period.
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 45]

# Scan ports keep the functional shares of their chain's clock: chains 0
# to 7 shift on clk_core and chain 8 on clk_apb.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_pct = [0, 40]

[[timing.port]]
name       = "scan_out*"
modes      = ["func"]
output_pct = [0, 45]

[[timing.macro_pin]]
name   = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM view sets 0.04 ns on address and mask pins, which no sky130hd cell meets; they are held to the SDC's 0.5 ns, the view's own limit on its other inputs"

# The layout reads a run-time copy of the SRAM LEF with a gate area on
# every input pin, so that antenna repair protects the nets into it.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/orthite_hdr_compact/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/orthite_hdr_fix/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout, after synthesis"

# ------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.event_ack", "u_regs.event_req_core", "u_regs.settings_ack_core", "u_regs.settings_req", "core_busy"]
reason = "request and acknowledge levels of the settings and event handshakes, and the registered busy flag"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.settings_hold"]
reason = "settings held stable from request to acknowledge, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.event_hold"]
reason = "status copy held stable from request to acknowledge, taken on the synchronized request"

# The flop that qualifies the APB response takes the reset pin in one
# stage: it feeds only apb_prdata and apb_pslverr in the access phase,
# which the master samples a whole clk_apb cycle later, and that cycle
# resolves a release close to an edge. The scheme checks need two stages.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_apb_n"]
to     = ["u_regs.apb_open"]
reason = "one flop qualifies the APB response in the access phase, sampled by the master one clk_apb cycle later"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_core_n", "rst_apb_n"]
reason = "asynchronous reset pins, released through two-stage synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_apb_reset_sync.sync_stage2", "u_core_reset_sync.sync_stage2"]
reason = "each synchronized reset clears the synchronizer that reports it to the other domain"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_apb_n"]
reason = "scan_mode bypasses the reset synchronizers, so the pins drive the domains directly in test"

# ------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies in these bits"

[[allow]]
what   = "constant_output"
names  = ["apb_pready"]
reason = "the register file answers every access in its first cycle, so the ready output is tied to 1"
