# Hand-off views of both levels, from the final layouts and signoff's last full run of each level

HANDOFF := $(ROOT)/build/handoff
PART_FINAL := $(call results,cdec_part)
TOP_FINAL := $(call results,cdec_top)

.PHONY: handoff handoff-part handoff-top

handoff: handoff-part handoff-top

# Every view must exist, a missing one stops the target
handoff-part:
	mkdir -p $(HANDOFF)/cdec_part
	cp $(PART_FINAL)/6_final.gds $(PART_FINAL)/cdec_part.lef $(PART_FINAL)/cdec_part_slow.lib \
	  $(PART_FINAL)/cdec_part_typ.lib $(PART_FINAL)/cdec_part_fast.lib $(HANDOFF)/cdec_part/
	cp $(ROOT)/build/signoff/cdec_part/layout/final.v $(HANDOFF)/cdec_part/cdec_part.v
	cp $(ROOT)/build/signoff/cdec_part/parasitics/*.spef $(HANDOFF)/cdec_part/
	cp $(ROOT)/flow/sdc/cdec_part.sdc $(HANDOFF)/cdec_part/
	cp -r $(ROOT)/build/signoff/cdec_part/ir $(HANDOFF)/cdec_part/ir

handoff-top:
	mkdir -p $(HANDOFF)/cdec_top
	cp $(TOP_FINAL)/6_final.gds $(ROOT)/build/flow/cdec_top/views/cdec_top.lef $(ROOT)/build/flow/cdec_top/views/cdec_top_slow.lib \
	  $(ROOT)/build/flow/cdec_top/views/cdec_top_typ.lib $(ROOT)/build/flow/cdec_top/views/cdec_top_fast.lib $(HANDOFF)/cdec_top/
	cp $(ROOT)/build/signoff/cdec_top/layout/final.v $(HANDOFF)/cdec_top/cdec_top.v
	cp $(ROOT)/build/signoff/cdec_top/parasitics/*.spef $(HANDOFF)/cdec_top/
	cp $(ROOT)/flow/sdc/cdec_top.sdc $(HANDOFF)/cdec_top/
	cp -r $(ROOT)/build/signoff/cdec_top/ir $(HANDOFF)/cdec_top/ir
	openroad -python -no_splash -exit $(ROOT)/flow/handoff/pin_order.py $(TOP_FINAL)/6_final.odb south $(HANDOFF)/cdec_top/column_array.pins
	openroad -python -no_splash -exit $(ROOT)/flow/handoff/pin_order.py $(TOP_FINAL)/6_final.odb north $(HANDOFF)/cdec_top/readout.pins
	$(MAKE) -k -f $(ROOT)/Makefile check-em check-ir-sum > $(HANDOFF)/em_ir.txt 2>&1 \
	  || echo "handoff: the IR and EM reports are written; check-em or check-ir-sum failed, see $(HANDOFF)/em_ir.txt"
