# Hand-off views
# Included by the Makefile. The views are copied from the final build of
# both levels and are never rebuilt here: no database is a prerequisite, so
# the target cannot start a layout stage. HANDOFF_FROM names another build
# folder, which must hold jte_lane, jte_top and, for the manifest's sign-off
# column, signoff.

HANDOFF_FROM ?= build
HANDOFF_DIR ?= build/handoff

.PHONY: handoff

handoff:
	@echo "handoff: views of jte_lane and jte_top from $(HANDOFF_FROM) into $(HANDOFF_DIR)"
	@python3 flow/handoff.py --from $(HANDOFF_FROM) --out $(HANDOFF_DIR)

# Pin sides and supply pins of each level's final database, for the
# integration notes
.PHONY: pin-sides
pin-sides:
	@for level in jte_lane jte_top; do \
	    ODB=$(HANDOFF_FROM)/$$level/final.odb $(OPENROAD) -no_init -exit scripts/pin_sides.tcl 2>&1 \
	        | grep -E '^(pins|pin|supply|\[ERROR)' || exit 1; \
	done
