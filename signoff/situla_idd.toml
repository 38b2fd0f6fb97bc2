# ==========================================================================
# situla_idd.toml
# Sign-off configuration of the situla_idd block
# ==========================================================================

include = ["signoff/situla_idd.limits.toml", "signoff/situla_idd.sources.toml"]
design  = "design.json"

[vars]
build    = "build/flow"
sram_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# --------------------------------------------------------------------------
# Kit SRAM macros
# --------------------------------------------------------------------------

# The kit ships SRAM timing views at slow_1p08V_125C, typ_1p20V_25C and
# fast_1p32V_m55C only. The fast corner names the -55 C view explicitly, so
# fast-corner figures on SRAM paths rest on a view 15 C colder than the cells'.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib  = { slow = "$sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/situla_idd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/situla_idd_shift.sdc"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis, so the RTL ties scan_out low"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# The workload run, its window, the mode and the corner of the power check
# are the specification's, in the limits file. The feed points at the chip's
# TopMetal2 crossings are in the sources file.

# --------------------------------------------------------------------------
# Benches
# --------------------------------------------------------------------------

# The source pause bench beside the top-level bench, for coverage and mutants.
# Its runs are those of tb/pause_run.sh.
[[extra_bench]]
top       = "pause_tb"
files     = ["tb/pause_tb.sv"]
timescale = "1ns/1ps"
plusargs  = [
    "+case=pause +resume=100000",
    "+case=pause_open +resume=8000",
    "+case=pause_open +resume=100000",
    "+case=pace +resume=0 +pace=14",
    "+case=pace +resume=0 +pace=28",
]

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

# Reset ports
# The shift mode only shifts the chains, with both resets held inactive, so
# the reset ports need an entry in the functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_sw_n"]
modes  = ["func"]
reason = "asynchronous reset ports, released through reset_sync in their own domain"

# Core side into the switch clock
[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.stage2", "u_out_path.u_write.core_hold", "u_out_path.u_write.write_gray*"]
reason = "core reset state, core hold and Gray write pointer, each through bit_sync"

# Switch side into the core clock
# Behind its clock gate the Gray read pointer keeps a top bit of its own, which
# synthesis merged with the binary pointer's before release 2.0.
[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_sw.stage2", "u_out_path.u_port.switch_hold", "u_out_path.u_port.read_gray*"]
reason = "switch reset state, switch hold and Gray read pointer, each through bit_sync"

# FIFO entries, read behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from   = ["u_out_path.u_fifo.g_entry*"]
reason = "entries are written before the write pointer moves and read only below the synchronized pointer"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# The committed views in views/ against those that make views writes into
# the build folder (scripts/copy_views.tcl copies them across)
[[rebuilt]]
committed = "views/situla_idd.lef"
built     = "$build/views/situla_idd.lef"

[[rebuilt]]
committed = "views/situla_idd_slow_1p08V_125C.lib"
built     = "$build/views/situla_idd_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/situla_idd_typ_1p20V_25C.lib"
built     = "$build/views/situla_idd_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/situla_idd_fast_1p32V_m40C.lib"
built     = "$build/views/situla_idd_fast_1p32V_m40C.lib"
