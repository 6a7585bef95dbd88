# Content stamps: a stamp file is rewritten only when the hash of its inputs
# changes, so make redoes a stage on new content, not on a new date.
# Use as the recipe of a stamp target that depends on FORCE:
#   $(call content_stamp,INPUT FILES)

define content_stamp
	@mkdir -p $(@D)
	@sha256sum $1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:
