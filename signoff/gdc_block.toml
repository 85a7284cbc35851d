# ============================================================================
# gdc_block.toml  Sign-off settings that both speed grades share
# ============================================================================

patience = 3

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Each rail is fed only where the chip's TopMetal2 straps land: the six tap
# straps of TopMetal1 at 1/6, 1/2 and 5/6 of the width, each fed 10 um inside
# the north and the south edge of the die
[power]
sources.VDD = [["TopMetal1",  341.50,   10.0], ["TopMetal1", 1050.30,   10.0], ["TopMetal1", 1759.10,   10.0],
               ["TopMetal1",  341.50, 1430.18], ["TopMetal1", 1050.30, 1430.18], ["TopMetal1", 1759.10, 1430.18]]
sources.VSS = [["TopMetal1",  366.50,   10.0], ["TopMetal1", 1075.30,   10.0], ["TopMetal1", 1784.10,   10.0],
               ["TopMetal1",  366.50, 1430.18], ["TopMetal1", 1075.30, 1430.18], ["TopMetal1", 1784.10, 1430.18]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops get their scan muxes after the floorplan and the chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the core reset is asserted at once; it is released through the two stages of gdc_reset_sync into the core, and directly into the TAP's done synchronizer, whose input mbist_done the synchronized core reset still holds low when rst_n rises, so both stages leave reset holding the value at their input"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.meta_q", "u_ring_reset_sync.sync_q"]
reason = "the ring reset is asserted at once on the core's side of the status handshake and released there through the two stages of a second gdc_reset_sync on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_req_q", "u_config.cfg_ack_q", "u_ring.sts_req_q", "u_config.sts_ack_q", "u_tap.run_q"]
reason = "levels of the configuration and status handshakes and of the BIST run flag, each into a gdc_sync of two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done_q"]
reason = "BIST done level into a gdc_sync of two stages in the TAP"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.data_q"]
reason = "the core loads the ring's data register into its staging registers only on the synchronized configuration request, and the ring holds that register while the request is up"

[[crossing]]
scheme = "qualified"
from   = ["u_config.status_q"]
reason = "the ring loads the status word only on the synchronized status acknowledge, and the core captures the word only to raise that acknowledge and holds it until the request falls, across a core reset too, because its side of the handshake is reset with the ring"

[[crossing]]
scheme = "qualified"
from   = ["lane[*].u_collar.fail_q", "slot[*].u_collar_a.fail_q", "slot[*].u_collar_b.fail_q"]
reason = "the fail bits are final once BIST is done, and the TAP masks them with the synchronized done flag, which the core reset clears together with the fail bits"

# ----------------------------------------------------------------------------
# Probe build of the testbench
# ----------------------------------------------------------------------------

# The main testbench with the internal probes, which the release bench may
# not hold, in the runs where their rules apply: idle, the half-width swath,
# the ring reset run with stripes 0 and 1 held back, which leaves stripes 0
# and 1 out of its second swath and fills the write queues of half A under
# the live reads, back-pressure on the records, and the core reset run with
# its resets inside status captures. The status probes use the RTL's names,
# so the netlist runs of the probe build leave them out
[[extra_bench]]
top       = "gdc_tb"
files     = ["tb/gdc_tb.sv", "tb/gdc_gate_probes.sv", "tb/gdc_enable_probes.sv", "tb/gdc_status_probes.sv"]
defines   = ["GDC_PROBES"]
timescale = "1ns/1ps"
plusargs  = ["+test=idle", "+test=half", "+test=reset_ring +stripe0_lag=60 +stripe1_lag=120", "+test=stalls +seed=7",
             "+test=reset_core"]

# BIST on the RTL: a clean run, then a stuck read data bit in each of the 16
# macros in turn, each of which only that macro's fail bit may report. The
# first failing run also meets two core resets with the run bit set
[[extra_bench]]
top       = "gdc_bist_tb"
files     = ["tb/gdc_bist_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+scope=rtl +fault_sweep"]
