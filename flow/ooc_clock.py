import os

ctx.addClock(os.environ["OOC_CLOCK"], float(os.environ["OOC_MHZ"]))
