# Layout pictures of the README, from each level's final GDS

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PICTURE_THREADS ?= 2
PICTURE_TOP_GDS ?= build/duddon_ldu/out/final.gds
PICTURE_LINK_GDS ?= build/ldu_link/out/final.gds
PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

.PHONY: picture-top picture-link

# No prerequisites on the GDS files: their rules would start the layout stages, which take hours.
# The script fails instead when a GDS is missing, or when the top's copy of ldu_link is empty.
picture-top:
	$(PICTURE_PYTHON) scripts/layout_picture.py --gds $(PICTURE_TOP_GDS) --png doc/img/duddon_ldu.png \
	  --lef $(PICTURE_LEFS) --tile 2 --straps 7 8 9 --threads $(PICTURE_THREADS)

# The partition stands 197 um tall and 80 um wide, so it is turned to lie across the page
picture-link:
	$(PICTURE_PYTHON) scripts/layout_picture.py --gds $(PICTURE_LINK_GDS) --png doc/img/ldu_link.png \
	  --lef $(PICTURE_LEFS) --tile 1 --turn --straps 5 6 --threads $(PICTURE_THREADS)
