FORMAL := $(BUILD)/formal
SBY ?= sby

.PHONY: prove-mutants

# equivalence of surviving mutants
#
# Each proof runs on copies in the build folder: the unit as written, and
# the unit with one mutation from a patch, renamed so that both can stand in
# one miter. Synthesis leaves out the units' own assertions, and so do the
# copies, since the prover's reader does not take them. Every proof must end
# PASS. Each set-up also runs once with a mutation that does change the unit,
# which must end FAIL with a trace, to show that the miter can fail.
strip_assertions = perl -0pe 's/^[ \t]*\w+:\s*assert property\b.*?\);[ \t]*\n//gms;'

# patched copy: source, patch, module name, output
mutant_copy = patch -s --fuzz=0 -o - $(1) $(2) > $(4).patched \
	&& $(strip_assertions) -e 's/^module $(3) /module $(3)_mutant /m' $(4).patched > $(4) && rm $(4).patched

# one task of a set-up: mutant, task, expected verdict
define run_proof
	cd $(FORMAL)/$(1) && rm -rf $(1)_$(2) && { $(SBY) -f $(1).sby $(2) > $(2).log 2>&1 || true; }
	@verdict=$$(cut -d' ' -f1 $(FORMAL)/$(1)/$(1)_$(2)/status 2>/dev/null); \
	seconds=$$(cut -d' ' -f3 $(FORMAL)/$(1)/$(1)_$(2)/status 2>/dev/null); \
	echo "$(1) $(2): $${verdict:-no verdict} in $${seconds:-?} s, expected $(3)"; \
	test "$$verdict" = "$(3)"
	@touch $@
endef

prove-mutants: $(FORMAL)/mutant24/prove.done $(FORMAL)/mutant24/differ.done \
	$(FORMAL)/mutant91/prove.done $(FORMAL)/mutant91/both.done $(FORMAL)/mutant91/differ.done

# top mutant 24: the realigner's window_valid never reset
MUTANT24_FILES := formal/mutant24.sby formal/realign_miter.sv formal/reset_source.sv formal/formal_clock.v

$(FORMAL)/mutant24/ready: $(MUTANT24_FILES) formal/mutant24.patch formal/mutant24_differ.patch rtl/top/xgem_realign.sv
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(MUTANT24_FILES) $(@D)/
	$(strip_assertions) rtl/top/xgem_realign.sv > $(@D)/xgem_realign.sv
	$(call mutant_copy,rtl/top/xgem_realign.sv,formal/mutant24.patch,xgem_realign,$(@D)/xgem_realign_mutant.sv)
	$(call mutant_copy,rtl/top/xgem_realign.sv,formal/mutant24_differ.patch,xgem_realign,$(@D)/xgem_realign_differ.sv)
	touch $@

$(FORMAL)/mutant24/prove.done: $(FORMAL)/mutant24/ready
	$(call run_proof,mutant24,prove,PASS)

$(FORMAL)/mutant24/differ.done: $(FORMAL)/mutant24/ready | $(FORMAL)/mutant24/prove.done
	$(call run_proof,mutant24,differ,FAIL)

# top mutant 91: 'run_count != 0' stuck at 1 in the payload buffer's run_take
MUTANT91_FILES := formal/mutant91.sby formal/buffer_miter.sv formal/reset_source.sv formal/clock_gate_cell.sv \
	formal/sram_macro_model.sv formal/ungate.tcl rtl/common/clock_gate.sv rtl/common/sram_512x64.sv

$(FORMAL)/mutant91/ready: $(MUTANT91_FILES) formal/mutant91.patch formal/mutant91_both.patch formal/mutant91_differ.patch \
	rtl/part/payload_buffer.sv
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(MUTANT91_FILES) $(@D)/
	$(strip_assertions) rtl/part/payload_buffer.sv > $(@D)/payload_buffer.sv
	$(call mutant_copy,rtl/part/payload_buffer.sv,formal/mutant91.patch,payload_buffer,$(@D)/payload_buffer_mutant.sv)
	$(call mutant_copy,rtl/part/payload_buffer.sv,formal/mutant91_both.patch,payload_buffer,$(@D)/payload_buffer_both.sv)
	$(call mutant_copy,rtl/part/payload_buffer.sv,formal/mutant91_differ.patch,payload_buffer,$(@D)/payload_buffer_differ.sv)
	touch $@

$(FORMAL)/mutant91/prove.done: $(FORMAL)/mutant91/ready
	$(call run_proof,mutant91,prove,PASS)

$(FORMAL)/mutant91/both.done: $(FORMAL)/mutant91/ready | $(FORMAL)/mutant91/prove.done
	$(call run_proof,mutant91,both,PASS)

$(FORMAL)/mutant91/differ.done: $(FORMAL)/mutant91/ready | $(FORMAL)/mutant91/both.done
	$(call run_proof,mutant91,differ,FAIL)

# top mutant 15: the issue state's bit 0 stuck at 1 in g_cfg[1]'s clock gate
MUTANT15_FILES := formal/mutant15.sby formal/core_regs_miter.sv formal/part_access.sv formal/gate_model.sv \
	formal/reset_source.sv formal/formal_clock.v
MUTANT15_RTL := rtl/top/core_regs.sv rtl/part/part_regs.sv rtl/part/config_field.sv

prove-mutants: $(FORMAL)/mutant15/prove.done $(FORMAL)/mutant15/differ.done $(FORMAL)/mutant15/reach.done

$(FORMAL)/mutant15/ready: $(MUTANT15_FILES) formal/mutant15.patch formal/mutant15_differ.patch $(MUTANT15_RTL)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(MUTANT15_FILES) $(@D)/
	for source in $(MUTANT15_RTL); do $(strip_assertions) $$source > $(@D)/$$(basename $$source); done
	$(call mutant_copy,rtl/top/core_regs.sv,formal/mutant15.patch,core_regs,$(@D)/core_regs_mutant.sv)
	$(call mutant_copy,rtl/top/core_regs.sv,formal/mutant15_differ.patch,core_regs,$(@D)/core_regs_differ.sv)
	touch $@

$(FORMAL)/mutant15/prove.done: $(FORMAL)/mutant15/ready
	$(call run_proof,mutant15,prove,PASS)

$(FORMAL)/mutant15/differ.done: $(FORMAL)/mutant15/ready | $(FORMAL)/mutant15/prove.done
	$(call run_proof,mutant15,differ,FAIL)

$(FORMAL)/mutant15/reach.done: $(FORMAL)/mutant15/ready | $(FORMAL)/mutant15/differ.done
	$(call run_proof,mutant15,reach,PASS)
