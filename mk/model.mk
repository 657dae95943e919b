# ----------------------------------------------------------------------------
# model.mk  Reference model with CONTROL.SYN_ONLY
# ----------------------------------------------------------------------------

# The reference model stays at the specification's version in
# model/ftu_model.sv; model/syn_only.patch adds CONTROL.SYN_ONLY
# (Architecture, section 12). The patched copy is what the testbench, the
# engine test and the design description take. The patch must apply
# without fuzz. The copy is patched under a name of its own process and
# renamed whole, so that two makes side by side never read or patch a half
# copy.
MODEL_BUILT := $(BUILD)/model/ftu_model.sv

STAMP_model := model/ftu_model.sv model/syn_only.patch

$(MODEL_BUILT): $(BUILD)/stamps/model.sha
	@mkdir -p $(@D)
	new=$@.$$$$.new; cp model/ftu_model.sv $$new && \
	{ patch --batch --forward --fuzz=0 --no-backup-if-mismatch $$new < model/syn_only.patch \
	    || { rm -f $$new $$new.rej; echo "model: model/syn_only.patch does not apply"; exit 1; }; } && \
	mv -f $$new $@

model: $(MODEL_BUILT)

.PHONY: model
