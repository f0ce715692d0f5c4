MURPHI_DIR := .
MODEL_OUT := ../../build/model

include model.mk
