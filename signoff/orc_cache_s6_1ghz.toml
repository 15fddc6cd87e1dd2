# ==============================================================================
# orc_cache_s6_1ghz.toml : sign-off configuration of the 1 GHz grade
# ==============================================================================

include  = "signoff/orc_cache_s6_1ghz.limits.toml"
design   = "s6_1ghz/design.json"
patience = 4

[vars]
installed = "$FLOW_HOME/platforms/asap7/lib/NLDM"
updated   = "build/kit_update"

[files]
synth = "build/orc_cache_s6_1ghz/1_synth.v"
odb   = "build/orc_cache_s6_1ghz/6_final.odb"
gds   = "build/orc_cache_s6_1ghz/6_final.gds"

# ------------------------------------------------------------------------------
# Corners of the updated kit
# ------------------------------------------------------------------------------

# Each corner loads the updated Liberty where an installed file held a banned
# cell, the installed files elsewhere, and the extraction rules with M1 to M7
# capacitance raised. The grade is built on these views from synthesis on.

[[corner]]
name = "SS"
rcx  = "$updated/rcx_patterns.rules"
lib  = [
    "$installed/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "$installed/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "$installed/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
]

[[corner]]
name = "TT"
rcx  = "$updated/rcx_patterns.rules"
lib  = [
    "$installed/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "$installed/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "$installed/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
]

[[corner]]
name = "FF"
rcx  = "$updated/rcx_patterns.rules"
lib  = [
    "$installed/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "$installed/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
    "$installed/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "$installed/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "$updated/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "$installed/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The constraint files take the core period in ps from CORE_PERIOD

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD = "1000" }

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
