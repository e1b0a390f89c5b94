# ============================================================================
# links.mk : overlap link timing between neighbor blocks
# ============================================================================

# Hand-off folder and its block views, the pairing rule (position, or name
# to time the links wherever the pins stand, with the column wire running
# along the channel between pins apart) and the wire RC
LINK_HANDOFF  = $(HANDOFF)
LINK_VIEWS   ?= nle nle_eco nle_meco
LINK_PAIRING ?= position
LINK_RC      ?= $(PLATFORM_DIR)/setRC.tcl
LINK_RESULTS ?= $(BUILD_ROOT)/links
LINK_SCRIPT  := tests/link_check.tcl

# Period of the blocks' core clock (ps); a speed grade gives its own.
LINK_PERIOD  ?= 975.6

# The check reads only Liberty, Verilog and SPEF, so the layout tool runs
# it as a timer alone.
LINK_TIMER   ?= $(LAYOUT)

.PHONY: check-links link-check-self-test link-pairing-self-test

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# Arguments: step, hand-off folder, view, results folder, pairing and RC
# file. Further variables go before the call.
link_step = LINK_STEP=$(1) LINK_VIEW=$(2)/$(3) LINK_FOLDER=$(4)/$(3) LINK_PAIRING=$(5) LINK_RC=$(6) \
            LINK_PERIOD=$(LINK_PERIOD) PLATFORM_DIR=$(PLATFORM_DIR) $(LINK_TIMER) $(LINK_SCRIPT)

link_table = LINK_STEP=table LINK_RESULTS=$(1) LINK_VIEWS="$(2)" LINK_PAIRING=$(3) $(LINK_TIMER) $(LINK_SCRIPT)

# Every view is paired and timed even after a failure, so that the table
# shows all of them. A view whose pins do not face is not timed. Arguments:
# results folder, hand-off folder, views, pairing and RC file.
link_views = rm -rf $(1); status=0; \
	for view in $(3); do \
	    mkdir -p $(1)/$$view; \
	    echo "links: pairs $$view"; \
	    if ! $(call link_step,pairs,$(2),$$view,$(1),$(4),$(5)) > $(1)/$$view/pairs.log 2>&1; then \
	        tail -n 12 $(1)/$$view/pairs.log; status=1; continue; \
	    fi; \
	    for kind in column fold; do \
	        for corner in SS FF; do \
	            echo "links: time $$view $$kind $$corner"; \
	            LINK_KIND=$$kind LINK_CORNER=$$corner $(call link_step,time,$(2),$$view,$(1),$(4),$(5)) \
	                > $(1)/$$view/$$kind.$$corner.log 2>&1 || { tail -n 5 $(1)/$$view/$$kind.$$corner.log; status=1; }; \
	        done; \
	    done; \
	done; \
	$(call link_table,$(1),$(3),$(4)) > $(1)/table.log 2>&1 || status=1; \
	cat $(1)/table.txt 2>/dev/null || tail -n 20 $(1)/table.log; \
	exit $$status

check-links: link-check-self-test link-pairing-self-test
	@$(call link_views,$(LINK_RESULTS),$(LINK_HANDOFF),$(LINK_VIEWS),$(LINK_PAIRING),$(LINK_RC))

# ----------------------------------------------------------------------------
# Self-tests on bad inputs
# ----------------------------------------------------------------------------

# The self-tests take a view of the build's own hand-off folder, whose pins
# face, also when the check is given the views of another build.
LINK_TEST         := $(LINK_RESULTS)_self_test
LINK_TEST_HANDOFF ?= $(HANDOFF)
LINK_TEST_VIEW    := $(firstword $(LINK_VIEWS))

# Wires of 100 kilohms a um must fail setup on both link kinds. The pins are
# paired by name, so that the test times the links wherever the pins stand.
link-check-self-test:
	@echo "links: self-test"
	@mkdir -p $(dir $(LINK_TEST))
	@! ( $(call link_views,$(LINK_TEST),$(LINK_TEST_HANDOFF),$(LINK_TEST_VIEW),name,tests/cases/link_check_resistive.tcl) ) > $(LINK_TEST).log 2>&1 \
	    || { echo "self-test: resistive link wires passed"; exit 1; }
	@grep -q "^FAIL  $(LINK_TEST_VIEW) *column north .*setup -" $(LINK_TEST)/table.txt \
	    && grep -q "^FAIL  $(LINK_TEST_VIEW) *fold north .*setup -" $(LINK_TEST)/table.txt \
	    || { echo "self-test: resistive link wires failed for another reason"; tail -n 20 $(LINK_TEST).log; exit 1; }
	@echo "      resistive link wires: failed as they must"

# The south overlap pins of a copy of the view, moved 300 um east in its
# abstract and pin table alike, must fail by name on the column link north,
# whose wire then runs along the channel.
LINK_APART := $(LINK_TEST)_apart

link-pairing-self-test:
	@rm -rf $(LINK_APART)
	@mkdir -p $(LINK_APART)/views/$(LINK_TEST_VIEW)
	@for file in nle.lef nle.pins.csv; do \
	    awk -f tests/cases/link_check_apart.awk $(LINK_TEST_HANDOFF)/$(LINK_TEST_VIEW)/$$file > $(LINK_APART)/views/$(LINK_TEST_VIEW)/$$file || exit 1; \
	done
	@cp $(LINK_TEST_HANDOFF)/$(LINK_TEST_VIEW)/nle.SS.lib $(LINK_TEST_HANDOFF)/$(LINK_TEST_VIEW)/nle.FF.lib $(LINK_APART)/views/$(LINK_TEST_VIEW)
	@! ( $(call link_views,$(LINK_APART)/results,$(LINK_APART)/views,$(LINK_TEST_VIEW),name,$(LINK_RC)) ) > $(LINK_APART).log 2>&1 \
	    || { echo "self-test: south pins 300 um apart passed by name"; exit 1; }
	@grep -q "^PASS  $(LINK_TEST_VIEW) *98 pairs by name, 98 apart" $(LINK_APART)/results/table.txt \
	    && grep -q "^FAIL  $(LINK_TEST_VIEW) *column north " $(LINK_APART)/results/table.txt \
	    || { echo "self-test: south pins 300 um apart failed for another reason"; tail -n 20 $(LINK_APART).log; exit 1; }
	@echo "      south pins 300 um apart by name: failed as they must"
