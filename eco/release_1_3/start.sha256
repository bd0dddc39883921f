23bab6c0eb8b519ac50577e39270dbe14d8f32ec240cf8c93a04e0800545ae49  komarno_rcp/final/final.def (release 1.2, run R28)
