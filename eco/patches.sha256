# SHA-256 of every revision patch; make applies a patch only with its sum here
a62fb10f9e251fe63f97102090ce10440559f5a847b43a4053d474d6d07766f6  eco/bench.patch
8b973f6b690a914d113542e72c7fff785a2fb47bd47a6532f5ce467595e6f12b  eco/model.patch
f2b799948ca16ec07d4ba3634abe7157918a4c3ce6befdb0f6851f26736b2687  eco/rtl.patch
f84ab86d364f49f2be033864ec0afb31cdf981c72e42d41f4628823f51ba0a33  eco/rev3/bench.patch
5f6963a64a84c74ab5bca863006dfcb269f750b4bd417ea37f0ab2b8e8cda67d  eco/rev3/model.patch
880a287343f58943128f35c8e9117778d40b388311fff8847a90972119777c4e  eco/rev3/rtl.patch
d266e7d1841df5b95b0cc38bf46762567d21171e2dd81d853f8a3f43ef70bdc4  eco/rev4/rtl.patch
fb2ccd844534be1400735836e6b7b93bcb89022a6915ba33e9c91ea17badb69c  eco/rev4/bench.patch
