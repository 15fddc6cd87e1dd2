# ==============================================================================
# orc_cache.toml : sign-off configuration of the frozen block
# ==============================================================================

include = "signoff/orc_cache.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/orc_cache/1_synth.v"
odb   = "build/orc_cache/6_final.odb"
gds   = "build/orc_cache/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched by placement in the flow"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "orc_line_manager"
text   = ["default: state_next = IDLE;", "default: release_state <= RELEASE_IDLE;"]
reason = "both state registers load only their named states, so no input reaches the unused encodings"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["desc_data[126]", "desc_data[127]"]
reason = "reserved descriptor bits, driven 0 as the interface document's descriptor layout gives"

[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "the interface document has the block ignore the APB protection type"

[[allow]]
what   = "unread_input"
names  = ["hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[80]", "hdr_data[81]", "hdr_data[82]",
          "hdr_data[83]", "hdr_data[84]", "hdr_data[85]", "hdr_data[86]", "hdr_data[87]", "hdr_data[88]",
          "hdr_data[89]", "hdr_data[90]", "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]",
          "hdr_data[95]"]
reason = "reserved header bits 95:77, ignored by the interface document's header layout"

[[allow]]
what   = "unread_input"
names  = ["ctx_in_data[126]", "ctx_in_data[127]"]
reason = "beat kind bits of the context word, ignored on refill beats by the interface document"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_rst_n"]
reason = "each reset pin is synchronized into both clock domains by its own two-flop chain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_toggle", "u_apb_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the APB to core register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_write", "u_apb_regs.request_strobe", "u_apb_regs.request_index", "u_apb_regs.request_data"]
reason = "request held in the APB domain until acknowledged, taken in the core when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_hold"]
reason = "read value held in the core domain, taken by the APB domain when the synchronized acknowledge toggles"
