# Content signatures, so that a stage reruns when what it reads changes and not when dates move
#
#   $(eval $(call signature,build/shs_part/place.sig,$(PLACE_INPUTS),density=0.6 seed=1))
#   build/shs_part/place/shs_part.def: build/shs_part/place.sig
#
# The signature file holds a sha256 line for each input and one line of settings.
# It is checked on every make run and rewritten only when that text changes, so a
# stage that depends on it is redone exactly when an input or a setting changes. Each
# run writes its own temporary file, since make runs side by side may check the same
# signature.

.PHONY: signature-check

signature_quote = '$(subst ','\'',$(1))'

define signature
$(if $(strip $(2)),,$(error signature $(1): no input files))
$(1): $(2) signature-check
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; { sha256sum $(2) && printf 'settings %s\n' $(call signature_quote,$(3)); } > $$$$new; \
	  if cmp -s $$$$new $$@; then rm -f $$$$new; else mv -f $$$$new $$@; echo "signature: $$@ changed"; fi
endef
