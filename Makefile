# Langur-BEV build

# Tools and folders
PYTHON ?= python3
BUILD  ?= build

.PHONY: all
all: model

include $(wildcard mk/*.mk)
