# Murphi models of the group hand-over and the slice pick

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
LIMIT ?= 300
BUILD ?= $(CURDIR)/../build/model

# variant name, model, sed edits of its constants
define build
	mkdir -p $(BUILD)
	sed $(3) $(CURDIR)/$(2).m > $(BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(THREADS) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# A verifier that runs past LIMIT seconds is killed with status 124, which
# fails both kinds of run.
define holds
	$(call build,$(1),$(2),$(3))
	rc=0; timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || rc=$$?; \
	grep -a -A2 "^Status" $(BUILD)/$(1).log; grep -a "states, " $(BUILD)/$(1).log; \
	if [ $$rc -ne 0 ] || ! grep -a -q "No error found" $(BUILD)/$(1).log; then \
	  echo "$(1): FAILED (status $$rc), see $(BUILD)/$(1).log"; exit 1; fi
	@echo "$(1): holds"
endef

# variant name, model, sed edits, message that the counterexample must end in
define fails
	$(call build,$(1),$(2),$(3))
	rc=0; timeout $(LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1 || rc=$$?; \
	if [ $$rc -eq 0 ] || [ $$rc -eq 124 ] || ! grep -a -q "$(4)" $(BUILD)/$(1).log; then \
	  echo "$(1): expected counterexample \"$(4)\" not found (status $$rc)"; exit 1; fi; \
	grep -a -c "^Rule" $(BUILD)/$(1).log | sed 's/^/trace steps: /'
	@echo "$(1): fails as expected"
endef

.PHONY: model holds fails
model: holds fails

holds:
	$(call holds,group_handover,group_handover,-e '')
	$(call holds,slice_pick,slice_pick,-e '')
	$(call holds,slice_pick_rate,slice_pick,-e 's/FULL_RATE : false/FULL_RATE : true/' -e 's/QUEUE : 2;/QUEUE : 4;/' -e 's/RESULTS : 2;/RESULTS : 4;/')

fails:
	$(call fails,group_handover_no_draining,group_handover,-e 's/HAS_DRAINING : true/HAS_DRAINING : false/',index set dealt to another gather's group)
	$(call fails,group_handover_oldest_half,group_handover,-e 's/SLICE_RELEASE_POINTER : true/SLICE_RELEASE_POINTER : false/',second release of a half by one slice)
	$(call fails,slice_pick_no_room_gate,slice_pick,-e 's/ROOM_GATE : true/ROOM_GATE : false/',result buffer overflow)
	$(call fails,slice_pick_late_load,slice_pick,-e 's/LOAD_SKEW : 3;/LOAD_SKEW : 4;/',set waits for its half to load)
	$(call fails,slice_pick_rate_short_buffer,slice_pick,-e 's/FULL_RATE : false/FULL_RATE : true/' -e 's/QUEUE : 2;/QUEUE : 4;/' -e 's/RESULTS : 2;/RESULTS : 3;/',set waits for room at full rate)
