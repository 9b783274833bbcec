# ------------------------------------------------------------------
# chip.mk    Metal density and the chip's supply joins
# ------------------------------------------------------------------

# The release's sign-off runs leave out the kit's density rules, since the
# chip fills the block, and feed the supply over the whole length of the
# TopMetal2 pins. These runs measure what the chip starts from: the
# density of each level without fill, and the top's drop with its straps
# fed at both ends, as the chip joins them, or at the west end alone.
CHIP_DIR := $(CHECK_DIR)/chip

.PHONY: check-density check-density-quad check-density-top check-feed check-feed-west

# Without fill both levels break the kit's minimum densities, so these
# targets fail: make -k check-density runs both.
check-density: check-density-quad check-density-top

check-density-quad: SHELL := /bin/bash
check-density-quad: $(QUAD_GDS)
	$(call record,density_wfc_quad,signoff run signoff/density/wfc_quad.toml --only drc -j $(SIGNOFF_CORES) \
	  --out $(CHIP_DIR)/density_wfc_quad)

# The top's run reads the partition's sign-off report for its black box.
check-density-top: SHELL := /bin/bash
check-density-top: $(TOP_DIR)/wfc_top.gds
	$(call record,density_wfc_top,signoff run signoff/density/wfc_top.toml --only drc -j $(SIGNOFF_CORES) \
	  --out $(CHIP_DIR)/density_wfc_top)

# The top's IR check counts each partition at the power of the
# partition's sign-off report, and takes it as 0 W, without a note, where
# that report is missing (while a run of the partition empties its
# folder), so a feed run stops without one.
feed_quad_power = grep -q '"power_mw": *[0-9]' $(QUAD_SIGNOFF)/report.json \
                    || { echo "no partition power in $(QUAD_SIGNOFF)/report.json: run the partition's sign-off first"; exit 1; }

# $(call feed_run,ends): the top's drop with its straps fed at those ends
feed_run = $(feed_quad_power) && python3 scripts/feed_config.py --def $(TOP_FINAL).def --config signoff/wfc_top.toml --ends $(1) \
             --out $(CHIP_DIR)/feed_$(1)/wfc_top.toml && \
           signoff run $(CHIP_DIR)/feed_$(1)/wfc_top.toml --only ir -v -j $(SIGNOFF_CORES) \
             --out $(CHIP_DIR)/feed_$(1)/signoff

check-feed: SHELL := /bin/bash
check-feed: $(TOP_FINAL).odb
	$(call record,feed_both,$(call feed_run,both))

# Fed at the west end alone, the top's drop exceeds its share, so this
# target fails. It gives the figure for a chip that joins one end.
check-feed-west: SHELL := /bin/bash
check-feed-west: $(TOP_FINAL).odb
	$(call record,feed_west,$(call feed_run,west))
