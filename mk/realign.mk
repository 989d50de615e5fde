# =============================================================================
# realign.mk
# Proof and port checks of the marker realignment rule
# =============================================================================

REALIGN       := build/formal/realign
REALIGN_JOBS  ?= 2
REALIGN_LANES := $(foreach lane,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,lane$(lane))
MARKER_PORTS  := build/marker_ports

.PHONY: realign-proof realign-proof-selftest marker-ports marker-ports-selftest

# SBY fails on any task that does not pass, an undecided induction included.
# A wrapper that names a signal it cannot see gets an undriven wire, which
# would free that signal, so such a warning fails the proof too.
realign-proof:
	rm -rf $(REALIGN)
	sby -f -j $(REALIGN_JOBS) --prefix $(REALIGN)/lane formal/lane_marker.sby prove cover
	sby -f -j $(REALIGN_JOBS) --prefix $(REALIGN)/fifo formal/fifo_marker.sby prove cover
	sby -f -j $(REALIGN_JOBS) --prefix $(REALIGN)/align formal/marker_realign.sby \
	    $(REALIGN_LANES) deep deep_cover start_cover
	! grep -lE "implicitly declared|has no driver" $(REALIGN)/*/model/design.log
	@echo "realign-proof: the marker realignment is unreachable under the port rules"

# The lock status held back four cycles must let the eighth missing flag count
realign-proof-selftest:
	rm -rf $(REALIGN)/selftest_slow_lock
	sby -f --prefix $(REALIGN)/selftest formal/marker_realign.sby slow_lock; test $$? -ne 0
	grep -q "failed assertion marker_realign_check.a_marker_realign" $(REALIGN)/selftest_slow_lock/logfile.txt
	@echo "realign-proof-selftest: the proof fails with the slow lock path"

# The proof's port rules on every partition in every bench run
marker-ports:
	cd tests && JOBS=$(REALIGN_JOBS) python3 check_marker_ports.py marker_ports/port_check.sv ../$(MARKER_PORTS)

# Lock status seen eight cycles late breaks the eighth-miss rule in the errors run
marker-ports-selftest:
	cd tests && JOBS=$(REALIGN_JOBS) PORT_RUNS="+test=errors" python3 check_marker_ports.py \
	    cases/marker_ports_slow_lock.sv ../$(MARKER_PORTS)_selftest > ../$(MARKER_PORTS)_selftest.log 2>&1; \
	    test $$? -ne 0
	grep -q "port rule faults" $(MARKER_PORTS)_selftest.log
	@echo "marker-ports-selftest: the check fails on the slow lock indication"
