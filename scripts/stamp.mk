# Read after the ORFS makefile, so that the stamp script sees the settings exactly
# as the stage will.
.PHONY: stage-stamp
stage-stamp:
	@$(PYTHON_EXE) $(PROJECT_DIR)/scripts/stage_stamp.py $(STAMP) --stage $(STAMP_STAGE) \
		--config $(filter $(PROJECT_DIR)/flow/%,$(abspath $(MAKEFILE_LIST))) \
		--input $(STAMP_INPUTS) --setting "$$STAMP_SETTINGS"
