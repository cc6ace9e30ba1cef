// Printing hook for the power harness
#pragma once

// Every line that the model prints passes through the harness, which watches for the window marks.
int power_print(const char* format, ...);
#define VL_PRINTF power_print
