BUILD ?= build

.PHONY: model

# outside CI, a full run takes several minutes on two cores
model:
	sh model/murphi/run.sh $(BUILD)
