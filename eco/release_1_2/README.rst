Release 1.2 ECO
===============

These are the patches, scripts, configurations and ``[frozen]`` tables of the
release 1.2 ECO on release 1.1. Release 1.3 folded the ECO into the sources and
lays the design out afresh, so no build or CI step reads this folder. They run
at commit f40e9ef, where they stand at the same paths without the
``eco/release_1_2/`` prefix (the patches in ``eco/``):
``git checkout f40e9ef && make signoff`` builds 1.1's layouts and applies the
ECO to them.
