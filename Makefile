include tools/tools.mk
include $(sort $(wildcard flow/*.mk))

.PHONY: all lane FORCE
.DELETE_ON_ERROR:

all: lane top-views

# A stamp holds a hash of a stage's inputs and the tool's version, and is rewritten only
# when that hash changes, so a stage reruns on new content and never on a new date alone.
# $(call stamp,FILES,SETTINGS)
stamp = @mkdir -p $(@D); hashes=$$(sha256sum $(1)) || exit 1; { echo "$$hashes"; echo '$(2)'; } | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
