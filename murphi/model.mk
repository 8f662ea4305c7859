# Murphi models of the poison, deferral, re-insertion, restore and credit
# rules. They run outside CI.

.PHONY: model
model:
	bash murphi/run.sh
