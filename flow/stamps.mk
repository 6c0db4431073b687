# CONTENT STAMPS
# A stage depends on the stamp of its source files, which is rewritten only when
# their content changes, so a new checkout's file dates redo nothing.
# $(call stamp,NAME) with STAMP_FILES_NAME listing the files.
STAMP_DIR := build/stamps
stamp = $(STAMP_DIR)/$(1).sha

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMP_FILES_$*) /dev/null > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:
