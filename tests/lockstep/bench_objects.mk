# the testbench's runs are inlined into one coroutine of some 77,000 lines, which the compiler takes
# over a minute to optimize and which costs little run time, so that object alone is built at -O0
# without the precompiled header
Vmerano_tb___024root__0.o: OPT_FAST := -O0
Vmerano_tb___024root__0.o: VK_PCH_I_FAST := -include Vmerano_tb__pch.h
