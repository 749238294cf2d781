MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

.PHONY: model
model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s $(MODEL_DIR) -v
