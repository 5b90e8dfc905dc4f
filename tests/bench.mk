# Testbench checks

.PHONY: bench test-irq-slot-guard

# Every run of the testbench on the sources of ECO 1, with the slot guard's counts
bench:
	scripts/bench.sh $(addprefix --patch ,$(ECO1_PATCHES))

# Slot guard of the interrupt generator, on the interrupts test without and with a planted defect
test-irq-slot-guard:
	mkdir -p build/bench
	scripts/bench.sh +test=interrupts 2>&1 | tee build/bench/test-irq-slot-guard-clean.log
	grep -q "^BENCHRUN PASS" build/bench/test-irq-slot-guard-clean.log
	! scripts/bench.sh --patch tests/cases/bench/update_hold_while_blocked.patch +test=interrupts 2>&1 \
		| tee build/bench/test-irq-slot-guard.log
	grep -q "MISMATCH slot guard: update_holds_completion in a free slot" build/bench/test-irq-slot-guard.log
	grep -q "^BENCH FAIL" build/bench/test-irq-slot-guard.log
	grep -q "^BENCHRUN FAIL 1 of 1 runs" build/bench/test-irq-slot-guard.log
