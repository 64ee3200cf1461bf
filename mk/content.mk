# Stages that follow the content of their inputs, not their dates
#
# $(call content,NAME,FILES[,SETTINGS]) names the stamp $(BUILD)/stamps/NAME.sha256,
# which holds the sha256 sums of FILES and the text of SETTINGS. A file
# under $(BUILD) is named from build/, so that a build folder keeps its
# stamps wherever the checkout lies, and one not yet built (in a dry run)
# is listed as absent; a missing source file stops make. A stage
# depends on its stamp in place of the files, so a fresh checkout over a
# restored build/ keeps every stage whose inputs have the same content.

CONTENT_STAMPS := $(BUILD)/stamps

content = $(eval content_files.$(1) := $(2))$(eval content_settings.$(1) := $(3))$(eval content_stamps += $(CONTENT_STAMPS)/$(1).sha256)$(CONTENT_STAMPS)/$(1).sha256

# The stamp is rewritten, and so dated, only when a sum or a setting
# changes, and its dependents compare dates as usual. The lines are marked
# '+' so that make -n refreshes stamps too; otherwise a dry run would take
# every stamp as new and list every stage.
.PHONY: content-always
$(CONTENT_STAMPS)/%.sha256: content-always
	+@mkdir -p $(@D)
	+@for f in $(content_files.$*); do case $$f in $(BUILD)/*) test -e $$f || { echo "absent  $$f"; continue; };; esac; sha256sum $$f || exit 1; done > $@.sums
	+@{ sed 's|  $(BUILD)/|  build/|' $@.sums && printf '%s\n' '$(content_settings.$*)'; } > $@.new && rm $@.sums
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "content: $* changed"; fi

# Only for a build/ known to come from the checked-out sources, e.g. one made
# before these stamps existed: writes every stamp dated 1970, so nothing that
# is already built runs again.
.PHONY: content-accept
content-accept:
	@test -n "$(content_stamps)" || { echo "content-accept: no stage uses a stamp"; exit 1; }
	@$(MAKE) --no-print-directory $(sort $(content_stamps))
	@for stamp in $(sort $(content_stamps)); do touch -d @0 $$stamp; echo "content: $$(basename $$stamp .sha256) accepted"; done
