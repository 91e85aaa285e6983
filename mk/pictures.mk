# LAYOUT PICTURES
# The pictures are drawn from the routed DEFs without a display. The top
# reads the bank's abstract, so the banks are drawn as plain blocks.
PICTURE_DIR := doc/images
PICTURE_LOG_DIR := build/docs
PICTURE_SCRIPTS := flow/common/picture.tcl flow/common/platform.tcl
BANK_PICTURE_WIDTH := 400
TOP_PICTURE_WIDTH := 2800
SMALL_PICTURE_WIDTH := 800
SMALL_PICTURE_MAX_BYTES := 102400

.PHONY: pictures

pictures: $(PICTURE_DIR)/bank_routed.png $(PICTURE_DIR)/top_routed.png $(PICTURE_DIR)/careen_l1d_small.png

# $(1) DEF, $(2) width in pixels, $(3) extra LEF files
define draw_layout
	mkdir -p $(PICTURE_LOG_DIR)
	rm -f $@
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$@ PICTURE_WIDTH=$(2) PICTURE_LEFS="$(3)" \
	  openroad -threads 4 -exit flow/common/picture.tcl > $(PICTURE_LOG_DIR)/$(basename $(notdir $@)).log 2>&1
	test -s $@
endef

$(PICTURE_DIR)/bank_routed.png: build/pnr/bank/14_final.stamp $(PICTURE_SCRIPTS)
	$(call draw_layout,build/pnr/bank/final.def,$(BANK_PICTURE_WIDTH),)

$(PICTURE_DIR)/top_routed.png: build/pnr/top/13_finish.stamp build/pnr/bank/14_final.stamp $(PICTURE_SCRIPTS)
	$(call draw_layout,build/pnr/top/final.def,$(TOP_PICTURE_WIDTH),build/pnr/bank/l1d_bank.lef)

# README PICTURE
$(PICTURE_DIR)/careen_l1d_small.png: $(PICTURE_DIR)/top_routed.png
	convert $< -resize $(SMALL_PICTURE_WIDTH)x -colors 64 PNG8:$@
	test $$(stat -c %s $@) -le $(SMALL_PICTURE_MAX_BYTES)
