# No order: the generator takes each step from the window that has placed least far.
STEP_ORDER = None
