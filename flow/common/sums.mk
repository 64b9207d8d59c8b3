# Content sums of a stage's committed inputs. $(call input_sum,NAME,FILES)
# rewrites build/LEVEL/sums/NAME.sum only when the files' content differs
# from the last run and gives its path, so a fresh checkout with its new file
# dates reruns nothing, and an edit reruns the stage that reads the file.
# Only contents are summed, so a checkout in another folder agrees.
define input_sum
$(shell mkdir -p $(BUILD_DIR)/sums && \
  sum=$(BUILD_DIR)/sums/$(1).sum && \
  for file in $(sort $(2)); do sha1sum < $$file || exit 1; done > $$sum.new && \
  if cmp -s $$sum.new $$sum; then rm $$sum.new; else mv $$sum.new $$sum; fi && \
  echo $$sum)
endef
