# ============================================================================
# hs_sync_c.sby - status handshake proofs of revision C
# ============================================================================

# Run from the top of the checkout, after hs_sync_c_run.sh has copied the
# revision C RTL and written the wiring of each top in build/formal/hs_sync_c.
# The status_frozen tasks read the frozen RTL and must fail.

[tasks]
status_c              prove_task rev_c_rtl
status_c_cover        cover_task rev_c_rtl
status_frozen         prove_task frozen_rtl
status_frozen_capture prove_task frozen_rtl capture_only

[options]
multiclock on
prove_task: mode prove
cover_task: mode cover
cover_task: depth 180

[engines]
prove_task: abc pdr
cover_task: smtbmc yices

[script]
read_slang --threads 1 sync_2ff.sv reset_sync.sv hs_sync.sv status_wiring.sv hs_sync_proof.sv hs_sync_c_proof.sv --top hs_sync_c_proof -G MIN_EDGES=4 -G SRC_PER_DST=5
prep -top hs_sync_c_proof

# Judged on a write in the step of a capture edge alone, so that the trace
# shows the race of a core reset rather than the earlier relaunch.
capture_only: delete c:load_not_pending c:capture_stable

# The harness registers run on the global formal clock. They are converted
# here, before the clocks of the design are, because the gclk attribute does
# not reach this flow from SystemVerilog.
formalff -clk2ff w:formal_clock %co:+[CLK] t:$dff %i

[files]
tests/formal/hs_sync_proof.sv
eco/rev_c/hs_sync_c_proof.sv
rev_c_rtl:  build/formal/hs_sync_c/rev_c/sync_2ff.sv
rev_c_rtl:  build/formal/hs_sync_c/rev_c/reset_sync.sv
rev_c_rtl:  build/formal/hs_sync_c/rev_c/hs_sync.sv
rev_c_rtl:  build/formal/hs_sync_c/rev_c/status_wiring.sv
frozen_rtl: rtl/sync_2ff.sv
frozen_rtl: rtl/reset_sync.sv
frozen_rtl: rtl/hs_sync.sv
frozen_rtl: build/formal/hs_sync_c/frozen/status_wiring.sv
