# every result is rebuilt from committed files into build/
BUILD ?= build

.PHONY: all
all: flow

-include tools/*.mk
-include mk/*.mk
