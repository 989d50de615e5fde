# =============================================================================
# realign.mk
# Proof and port checks of the marker realignment rule
# =============================================================================

REALIGN       := build/formal/realign
REALIGN_JOBS  ?= 2
REALIGN_LANES := $(foreach lane,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,lane$(lane))

.PHONY: realign-proof realign-proof-selftest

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
