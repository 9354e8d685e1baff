# ============================================================================
# hs_sync_c.sby - status handshake proofs of revision C
# ============================================================================

# Run from the top of the checkout, after hs_sync_c_run.sh has copied the
# revision C RTL and written the wiring of each top in build/formal/hs_sync_c.
# The status_frozen tasks read the frozen RTL and must fail. The mutant91
# tasks set revision C against a copy with sync_q1 of u_status_reset stuck
# at 1, and mutant91_bad against one with it stuck at 0, which must fail.

[tasks]
status_c              wiring_top  prove_task   rev_c_rtl
status_c_cover        wiring_top  cover_task   rev_c_rtl
status_frozen         wiring_top  prove_task   frozen_rtl
status_frozen_capture wiring_top  prove_task   frozen_rtl capture_only
mutant91              mutant_top  prove_task   rev_c_rtl  mutant91_rtl
mutant91_cover        mutant_top  mutant_cover rev_c_rtl  mutant91_rtl
mutant91_bad          mutant_top  prove_task   rev_c_rtl  mutant91_bad_rtl outputs_only

[options]
multiclock on
prove_task: mode prove
cover_task: mode cover
cover_task: depth 180
mutant_cover: mode cover
mutant_cover: depth 160

[engines]
prove_task: abc pdr
cover_task: smtbmc yices
mutant_cover: smtbmc yices

[script]
wiring_top: read_slang --threads 1 sync_2ff.sv reset_sync.sv hs_sync.sv status_wiring.sv hs_sync_proof.sv hs_sync_c_proof.sv --top hs_sync_c_proof -G MIN_EDGES=4 -G SRC_PER_DST=5
wiring_top: prep -top hs_sync_c_proof
mutant_top: read_slang --threads 1 sync_2ff.sv reset_sync.sv reset_sync_mutant91.sv hs_sync.sv status_wiring.sv status_wiring_mutant91.sv hs_sync_proof.sv hs_sync_c_proof.sv --top hs_sync_c_mutant91_proof -G MIN_EDGES=4 -G SRC_PER_DST=5
mutant_top: prep -top hs_sync_c_mutant91_proof

# Judged on a write in the step of a capture edge alone, so that the trace
# shows the race of a core reset rather than the earlier relaunch.
capture_only: delete c:load_not_pending c:capture_stable

# The bad copy never launches, so it is judged on the ring-side outputs
# alone rather than on the first src_load that it misses.
outputs_only: delete c:same_load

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
mutant91_rtl:     build/formal/hs_sync_c/mutant91/reset_sync_mutant91.sv
mutant91_rtl:     build/formal/hs_sync_c/mutant91/status_wiring_mutant91.sv
mutant91_bad_rtl: build/formal/hs_sync_c/mutant91_bad/reset_sync_mutant91.sv
mutant91_bad_rtl: build/formal/hs_sync_c/mutant91/status_wiring_mutant91.sv
